include = "signoff/ldq_top.limits.toml"
name = "ldq_top_eco"
design = "designs/ldq_top.json"

# extended-lifetime revision
# The included limits have their own "*" entry with 5 ps of hold uncertainty, which matches first and
# binds. This entry's 10 ps is therefore not applied, and sign-off's constraint check holds the
# revision's constraints to 5 ps of hold uncertainty only. The timing uses the 10 ps that
# eco/revision.sdc sets on every clock, so the slack figures stand, and make checks-eco holds every
# clock in both modes to 10 ps. The 70 ps data-net transition is also set in eco/revision.sdc,
# because the limits already set the base revision's 90 ps.
[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.027]

[frozen]
start = "build/ldq_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the revision is an ECO on the routed base: cells are added, resized or moved, and floorplan, pins, macros and clock tree stay"

[files]
synth = "build/ldq_top/synth.v"
def = "build/eco/ldq_top/final.def"
gds = "build/eco/ldq_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldq_top.sdc", "eco/revision.sdc"]
vars = { LDQ_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ldq_top.sdc", "eco/revision.sdc"]
vars = { LDQ_MODE = "shift" }

# hardened partitions

[[macro]]
name = "ldq_bank"
lef = "build/eco/ldq_bank/ldq_bank.lef"
gds = "build/eco/ldq_bank/final.gds"
lib = { slow = "build/eco/ldq_bank/ldq_bank_slow.lib", typical = "build/eco/ldq_bank/ldq_bank_typical.lib", fast = "build/eco/ldq_bank/ldq_bank_fast.lib" }

[[macro]]
name = "ldq_pred"
lef = "build/eco/ldq_pred/ldq_pred.lef"
gds = "build/eco/ldq_pred/final.gds"
lib = { slow = "build/eco/ldq_pred/ldq_pred_slow.lib", typical = "build/eco/ldq_pred/ldq_pred_typical.lib", fast = "build/eco/ldq_pred/ldq_pred_fast.lib" }

# kit macros inside the partitions

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout scripts, after synthesis"

# crossings

# scan_in reaches the partitions' scan flops only through their scan multiplexers, which
# scan_en holds on functional data in this mode; shift mode times scan_in against its clock
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
to = ["u_bank*.scan_in", "u_pred.scan_in"]
reason = "scan data, read by no register while scan_en is 0"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous core reset, taken through u_sync_rst"

[[crossing]]
scheme = "reset"
from = ["presetn"]
reason = "asynchronous APB reset, taken through u_apb_regs.u_sync_presetn on pclk and u_apb_core.u_sync_presetn on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req"]
reason = "handshake request, a level that toggles once per round trip"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_core.ack"]
reason = "handshake acknowledge, a level that follows the request"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
reason = "clk reset state read as STATUS.CORE_READY"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_ctrl", "u_apb_regs.hold_clear_interval"]
reason = "settings held on pclk while a transfer is open, loaded on clk only when the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_core.snap_*"]
reason = "snapshots held on clk until the next transfer, loaded on pclk only when the synchronized acknowledge equals the request"

# The full-bank squash case, beyond the twelve runs that the bench may have.
[[extra_bench]]
top = "ldq_tb"
files = ["tb/ldq_ref_types.sv", "tb/ldq_instr.sv", "tb/ldq_ref.sv", "tb/ldq_ref_apb.sv", "tb/ldq_core.sv", "tb/ldq_tb.sv"]
plusargs = ["+test=full_squash +seed=1"]

[[allow]]
what = "unread_input"
names = ["apb_pprot[2]"]
reason = "APB4 PPROT[2] (instruction or data access) has no meaning for the register file, as the interface specification states"
