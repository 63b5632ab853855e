class ldq_ref_apb;

  localparam real PCLK_NS = 10.0;

  ldq_ref clk_side;

  longint pcyc;
  longint rst_b;
  longint rst_p0;
  bit     rst_prev;
  real    release_time;
  bit     known;

  bit [31:0] ctrl;
  bit [31:0] interval;

  longint n_reads;
  longint n_writes;
  longint n_errors;
  string  error;

  function new(ldq_ref model);
    clk_side = model;
    pcyc = -1;
    rst_b = -1;
    rst_p0 = -1;
    rst_prev = 1;
    release_time = -1.0e9;
    ctrl = 32'h3;
    interval = 32'h0001_0000;
  endfunction

  function bit in_reset(longint p);
    return rst_b >= 0 && p >= rst_b + 3 && (rst_p0 < rst_b || p <= rst_p0 + 1);
  endfunction

  function bit unchecked(longint p);
    if (!known)
      return 1;
    if (rst_b >= 0 && p >= rst_b + 1 && p <= rst_b + 2)
      return 1;
    return 0;
  endfunction

  static function bit offset_known(bit [7:0] addr);
    return addr[1:0] == 0 && addr <= 8'h20;
  endfunction

  static function bit offset_writable(bit [7:0] addr);
    return addr == 8'h00 || addr == 8'h04;
  endfunction

  // staleness of a snapshot: two round trips of 4 pclk and 4 clk cycles, plus the read register
  function real snapshot_age();
    return 2.0 * (4.0 * PCLK_NS + 4.0 * clk_side.period()) + 2.0 * PCLK_NS;
  endfunction

  function void window(real now, output longint lo, output longint hi, output bit zero_ok);
    real start;
    start = now - snapshot_age();
    hi = clk_side.cycle_at(now);
    lo = clk_side.cycle_at(start);
    zero_ok = release_time >= start - PCLK_NS;
    if (clk_side.reset_flag.exists(lo) && clk_side.reset_flag[lo]) begin
      zero_ok = 1;
      while (lo > 0 && clk_side.reset_flag.exists(lo) && clk_side.reset_flag[lo])
        lo--;
      lo = lo - longint'(snapshot_age() / clk_side.period());
      if (lo < 0)
        lo = 0;
    end
  endfunction

  // one pclk cycle, sampled in its second half; returns a mismatch or ""
  function string step(real now, bit presetn, bit psel, bit penable, bit pwrite, bit [7:0] paddr,
                       bit [31:0] pwdata, bit [3:0] pstrb, bit [2:0] pprot,
                       bit [31:0] prdata, bit pready, bit pslverr);
    string msg;
    bit access;
    msg = "";
    pcyc++;

    if (!presetn && rst_prev)
      rst_b = pcyc;
    if (presetn && !rst_prev && rst_b >= 0)
      rst_p0 = pcyc;
    rst_prev = presetn;
    if (in_reset(pcyc)) begin
      known = 1;
      ctrl = 32'h3;
      interval = 32'h0001_0000;
      if (pready)
        msg = $sformatf("apb: pclk cycle %0d pready high during the APB reset", pcyc);
      if (rst_p0 > rst_b && pcyc == rst_p0 + 1) begin
        release_time = now;
        clk_side.apb_ctrl = ctrl;
        clk_side.apb_interval = interval;
        clk_side.setting_change(clk_side.S_CTRL, ctrl, clk_side.cyc + 1,
                                clk_side.cyc + longint'(8.0 * PCLK_NS / clk_side.period()) + 10);
        clk_side.setting_change(clk_side.S_INTERVAL, interval, clk_side.cyc + 1,
                                clk_side.cyc + longint'(8.0 * PCLK_NS / clk_side.period()) + 10);
      end
      return msg;
    end
    if (rst_b >= 0 && pcyc == rst_b + 2 && pready)
      return $sformatf("apb: pclk cycle %0d pready high, cycle b+2 of the APB reset first sampled low at the end of cycle %0d", pcyc, rst_b);
    if (unchecked(pcyc)) begin
      if (psel && penable && pwrite && pready && offset_writable(paddr) && pprot[0] && !pprot[1])
        apply_write(paddr, pwdata, pstrb);
      return msg;
    end

    access = psel && penable;
    if (!pready)
      return $sformatf("apb: pclk cycle %0d pready low outside the APB reset", pcyc);

    if (access && !pwrite) begin
      bit err;
      bit [31:0] vmin;
      bit [31:0] vmax;
      bit any;
      n_reads++;
      err = !offset_known(paddr);
      if (pslverr != err)
        msg = $sformatf("apb: read of %02h pslverr %0d, expected %0d", paddr, pslverr, err);
      else if (err && prdata != 0)
        msg = $sformatf("apb: read of %02h with pslverr returned %08h, expected 0", paddr, prdata);
      else if (!err)
        msg = check_read(now, paddr, prdata);
      if (err)
        n_errors++;
    end else begin
      if (prdata != 0)
        msg = $sformatf("apb: pclk cycle %0d prdata %08h outside a read access phase", pcyc, prdata);
      if (access && pwrite) begin
        bit err;
        n_writes++;
        err = !offset_known(paddr) || !offset_writable(paddr) || !pprot[0] || pprot[1];
        if (pslverr != err)
          msg = $sformatf("apb: write of %08h to %02h (pprot %0d) pslverr %0d, expected %0d", pwdata, paddr, pprot, pslverr, err);
        if (err)
          n_errors++;
        else
          apply_write(paddr, pwdata, pstrb);
      end
    end
    return msg;
  endfunction

  function void apply_write(bit [7:0] paddr, bit [31:0] pwdata, bit [3:0] pstrb);
    bit [31:0] m;
    bit [31:0] v;
    longint hi;
    m = {{8{pstrb[3]}}, {8{pstrb[2]}}, {8{pstrb[1]}}, {8{pstrb[0]}}};
    hi = clk_side.cyc + longint'(8.0 * PCLK_NS / clk_side.period()) + 10;
    if (paddr == 8'h00) begin
      v = ((ctrl & ~m) | (pwdata & m)) & 32'h3;
      if (v != ctrl) begin
        ctrl = v;
        clk_side.apb_ctrl = v;
        clk_side.setting_change(clk_side.S_CTRL, v, clk_side.cyc + 1, hi);
      end
    end else begin
      v = (interval & ~m) | (pwdata & m);
      if (v != interval) begin
        interval = v;
        clk_side.apb_interval = v;
        clk_side.setting_change(clk_side.S_INTERVAL, v, clk_side.cyc + 1, hi);
      end
    end
  endfunction

  function string check_read(real now, bit [7:0] paddr, bit [31:0] prdata);
    longint lo;
    longint hi;
    bit zero_ok;
    int unsigned vmin;
    int unsigned vmax;
    bit czero;
    case (paddr)
      8'h00: if (prdata != ctrl) return $sformatf("apb: CTRL read %08h, expected %08h", prdata, ctrl);
      8'h04: if (prdata != interval) return $sformatf("apb: CLEAR_INTERVAL read %08h, expected %08h", prdata, interval);
      8'h08: begin
        bit may0;
        bit may1;
        bit r0;
        bit r1;
        longint rlo;
        longint rhi;
        if (prdata[31:2] != 0)
          return $sformatf("apb: STATUS read %08h with reserved bits set", prdata);
        window(now, lo, hi, zero_ok);
        clk_side.walk_range(lo, hi, may0, may1);
        if (zero_ok || (clk_side.reset_flag.exists(lo) && clk_side.reset_flag[lo]))
          may0 = 1;
        if ((prdata[0] && !may1) || (!prdata[0] && !may0))
          return $sformatf("apb: STATUS.CLEARING read %0d, walk state in clk cycles %0d..%0d allows only %0d", prdata[0], lo, hi, may1);
        rlo = clk_side.cycle_at(now - 4.0 * PCLK_NS - clk_side.period());
        rhi = clk_side.cycle_at(now);
        r0 = now - release_time < 6.0 * PCLK_NS;
        r1 = 0;
        for (longint c = rlo; c <= rhi; c++) begin
          if (!clk_side.reset_flag.exists(c) || clk_side.known_from < 0 || c < clk_side.known_from - 3) begin
            r0 = 1;
            r1 = 1;
          end else if (clk_side.reset_flag[c]) begin
            r0 = 1;
          end else begin
            r1 = 1;
          end
        end
        if ((prdata[1] && !r1) || (!prdata[1] && !r0))
          return $sformatf("apb: STATUS.CORE_READY read %0d, clk reset state in cycles %0d..%0d allows only %0d", prdata[1], rlo, rhi, r1);
      end
      default: begin
        int index;
        index = (paddr - 8'h0c) / 4;
        window(now, lo, hi, zero_ok);
        // The clk snapshot is taken before ack crosses two pclk stages, is copied at the next pclk edge
        // and reaches prdata one edge later, so a counter read is at least 3.5 pclk cycles old. The
        // window ends 3 pclk cycles back, which leaves half a cycle of margin.
        hi = clk_side.cycle_at(now - 3.0 * PCLK_NS);
        if (hi < lo)
          hi = lo;
        clk_side.counter_range(index, lo, hi, vmin, vmax, czero);
        if (!(prdata >= vmin && prdata <= vmax) && !((zero_ok || czero) && prdata == 0))
          return $sformatf("apb: counter %02h read %0d, expected %0d..%0d from clk cycles %0d..%0d", paddr, prdata, vmin, vmax, lo, hi);
      end
    endcase
    return "";
  endfunction

endclass
