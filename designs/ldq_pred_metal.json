{
  "top": "ldq_pred",
  "files": [
    "build/metal/rtl/ldq_pkg.sv",
    "build/metal/rtl/ldq_clock_gate.sv",
    "build/metal/rtl/ldq_ssit_ram.sv",
    "build/metal/rtl/ldq_pred_lfst.sv",
    "build/metal/rtl/ldq_pred_ssit_ctrl.sv",
    "build/metal/rtl/ldq_pred_train_queue.sv",
    "build/metal/rtl/ldq_pred.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9009,
      "target_ns": 0.9009
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ldq_tb",
    "instance": "dut.u_pred",
    "files": [
      "rtl/macros/fakeregfile_64x64.sv",
      "build/metal/rtl/ldq_sync.sv",
      "build/metal/rtl/ldq_pchash_ram.sv",
      "build/metal/rtl/ldq_bank_age.sv",
      "build/metal/rtl/ldq_bank_entry.sv",
      "build/metal/rtl/ldq_bank.sv",
      "build/metal/rtl/ldq_top_dist.sv",
      "build/metal/rtl/ldq_top_picker.sv",
      "build/metal/rtl/ldq_apb_regs.sv",
      "build/metal/rtl/ldq_apb_core.sv",
      "build/metal/rtl/ldq_top.sv",
      "tb/ldq_ref_types.sv",
      "tb/ldq_instr.sv",
      "tb/ldq_ref.sv",
      "tb/ldq_ref_apb.sv",
      "tb/ldq_core.sv",
      "tb/ldq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1 +read_window=32",
      "+test=flush +seed=1 +read_window=32",
      "+test=squash +seed=1 +read_window=32",
      "+test=train +seed=1 +read_window=32",
      "+test=retire +seed=1 +read_window=32",
      "+test=reset_core +seed=1 +read_window=32",
      "+test=reset_apb +seed=1 +read_window=32",
      "+test=reset_both +seed=3 +read_window=32",
      "+test=reset_sweep +seed=1 +read_window=32",
      "+test=apb +seed=1 +read_window=32",
      "+test=entries +seed=1 +read_window=32",
      "+test=sets +seed=1 +read_window=32"
    ]
  },
  "spec": "doc/partitions.rst",
  "model": null,
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ldq_pred.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
