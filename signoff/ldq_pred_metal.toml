include = "signoff/ldq_pred.limits.toml"
name = "ldq_pred_metal"
design = "designs/ldq_pred_metal.json"

# the training read window of 32 cycles, by metal only on the base with spare cells
[frozen]
start = "build/ldq_pred/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "a metal-only fix: the base's cells, places and fill stay, and only wires and vias change"

# The fix's own nets are the 15 that eco/metal/fix.tcl lists: 7 new, the 6 base nets that gain
# or lose a load, the used flop's output and the cluster's tie net. Any other net whose wiring
# changed would be a neighbour that the router moved.
[[goal]]
figure = "nets_rerouted"
min = 15
max = 15

[files]
synth = "build/metal/ldq_pred/synth.v"
def = "build/metal/ldq_pred/final.def"
gds = "build/metal/ldq_pred/final.gds"

# port budgets, functional mode

[[timing.port]]
name = ["dsp_valid*", "dsp_load*", "dsp_store*", "dsp_pc*", "dsp_rob*", "dsp_lqid*"]
modes = ["func"]
input_ns = [0.0, 0.120]        # from the top's D1 register over the predictor

[[timing.port]]
name = ["rob_head*", "sq_*"]
modes = ["func"]
input_ns = [0.0, 0.250]        # from the top's S1 retire registers along the north strip

[[timing.port]]
name = ["tr_*"]
modes = ["func"]
input_ns = [0.0, 0.175]        # from the top's hand-off register at the channel crossing

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.200]        # from the clk copies of the settings in the south strip

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.250]        # from the top's reset tree register

[[timing.port]]
name = ["dsp_ready", "dsp_wait_*"]
modes = ["func"]
output_ns = [0.0, 0.075]       # to the top's output registers over the predictor

[[timing.port]]
name = ["al*"]
modes = ["func"]
output_ns = [0.0, 0.525]       # to the banks' S2 registers, half of what the top's wire leaves

[[timing.port]]
name = ["ev_*", "st_clearing"]
modes = ["func"]
output_ns = [0.0, 0.150]       # to the top's event registers in the south strip

[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# port budgets, scan shift mode

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drivers and loads

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/ldq_pred.sdc"]
vars = { LDQ_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ldq_pred.sdc"]
vars = { LDQ_MODE = "shift" }

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout scripts, after synthesis"

# The full-bank squash case and the read-window case, beyond the twelve runs that the bench may
# have, with the fix's window of 32 cycles as in every run of this configuration.
[[extra_bench]]
top = "ldq_tb"
files = ["rtl/macros/fakeregfile_64x64.sv", "build/metal/rtl/ldq_sync.sv", "build/metal/rtl/ldq_pchash_ram.sv", "build/metal/rtl/ldq_bank_age.sv", "build/metal/rtl/ldq_bank_entry.sv", "build/metal/rtl/ldq_bank.sv", "build/metal/rtl/ldq_top_dist.sv", "build/metal/rtl/ldq_top_picker.sv", "build/metal/rtl/ldq_apb_regs.sv", "build/metal/rtl/ldq_apb_core.sv", "build/metal/rtl/ldq_top.sv", "tb/ldq_ref_types.sv", "tb/ldq_instr.sv", "tb/ldq_ref.sv", "tb/ldq_ref_apb.sv", "tb/ldq_core.sv", "tb/ldq_tb.sv"]
plusargs = ["+test=full_squash +seed=1 +read_window=32", "+test=read_window +seed=1 +read_window=32"]
