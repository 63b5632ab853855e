include = "signoff/ldq_top.limits.toml"
name = "ldq_top_metal"
design = "designs/ldq_top_metal.json"

# the base top with the predictor's metal-only fix: the top's own layout is the base's
# The top's layout is the base's DEF itself, and sign-off refuses a frozen start that is the final
# layout, so the start is the base top's routed netlist and base_layers is not kept here; the
# predictor's base layers are held by ldq_pred_metal, and the merged GDS differs from the base's
# inside u_pred only.
[frozen]
start = "build/ldq_top/final.v"
keep = ["ports", "netlist", "clock_tree"]
reason = "the fix is inside the predictor, by metal only, so the top's netlist stays"

[files]
synth = "build/ldq_top/synth.v"
def = "build/ldq_top/final.def"
gds = "build/metal/ldq_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldq_top.sdc"]
vars = { LDQ_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ldq_top.sdc"]
vars = { LDQ_MODE = "shift" }

# hardened partitions

[[macro]]
name = "ldq_bank"
lef = "build/ldq_bank/ldq_bank.lef"
gds = "build/ldq_bank/final.gds"
lib = { slow = "build/ldq_bank/ldq_bank_slow.lib", typical = "build/ldq_bank/ldq_bank_typical.lib", fast = "build/ldq_bank/ldq_bank_fast.lib" }

[[macro]]
name = "ldq_pred"
lef = "build/metal/ldq_pred/ldq_pred.lef"
gds = "build/metal/ldq_pred/final.gds"
lib = { slow = "build/metal/ldq_pred/ldq_pred_slow.lib", typical = "build/metal/ldq_pred/ldq_pred_typical.lib", fast = "build/metal/ldq_pred/ldq_pred_fast.lib" }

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

# The full-bank squash case and the read-window case, beyond the twelve runs that the bench may
# have, with the fix's window of 32 cycles as in every run of this configuration.
[[extra_bench]]
top = "ldq_tb"
files = ["tb/ldq_ref_types.sv", "tb/ldq_instr.sv", "tb/ldq_ref.sv", "tb/ldq_ref_apb.sv", "tb/ldq_core.sv", "tb/ldq_tb.sv"]
plusargs = ["+test=full_squash +seed=1 +read_window=32", "+test=read_window +seed=1 +read_window=32"]

[[allow]]
what = "unread_input"
names = ["apb_pprot[2]"]
reason = "APB4 PPROT[2] (instruction or data access) has no meaning for the register file, as the interface specification states"
