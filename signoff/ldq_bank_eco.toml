include = "signoff/ldq_bank.limits.toml"
name = "ldq_bank_eco"
design = "designs/ldq_bank.json"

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
start = "build/ldq_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the revision is an ECO on the routed base: cells are added, resized or moved, and floorplan, pins, macros and clock tree stay"

[files]
synth = "build/ldq_bank/synth.v"
def = "build/eco/ldq_bank/final.def"
gds = "build/eco/ldq_bank/final.gds"

# port budgets, functional mode

[[timing.port]]
name = ["ld*", "st*", "sn_*", "lq_head*", "sq_*"]
modes = ["func"]
input_ns = [0.0, 0.250]        # from the top's S1 registers across the strips and the center channel

[[timing.port]]
name = ["al_*"]
modes = ["func"]
input_ns = [0.0, 0.525]        # from the predictor's D4 register, half of what the top's wire leaves

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.250]        # from the top's reset tree register

[[timing.port]]
name = ["vio_valid", "vio_entry*", "vio_wrap", "vio_rob*", "vio_ssid*", "vio_source*"]
modes = ["func"]
output_ns = [0.0, 0.600]       # to the top's S4 register through the picker

[[timing.port]]
name = ["vio_pchash*"]
modes = ["func"]
output_ns = [0.0, 0.450]       # to the top's training hand-off register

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
sdc = ["constraints/ldq_bank.sdc", "eco/revision.sdc"]
vars = { LDQ_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ldq_bank.sdc", "eco/revision.sdc"]
vars = { LDQ_MODE = "shift" }

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout scripts, after synthesis"

# The full-bank squash case, beyond the twelve runs that the bench may have.
[[extra_bench]]
top = "ldq_tb"
files = ["rtl/macros/fakeram7_256x32.sv", "rtl/ldq_sync.sv", "rtl/ldq_ssit_ram.sv", "rtl/ldq_pred_lfst.sv", "rtl/ldq_pred_ssit_ctrl.sv", "rtl/ldq_pred_train_queue.sv", "rtl/ldq_pred.sv", "rtl/ldq_top_dist.sv", "rtl/ldq_top_picker.sv", "rtl/ldq_apb_regs.sv", "rtl/ldq_apb_core.sv", "rtl/ldq_top.sv", "tb/ldq_ref_types.sv", "tb/ldq_instr.sv", "tb/ldq_ref.sv", "tb/ldq_ref_apb.sv", "tb/ldq_core.sv", "tb/ldq_tb.sv"]
plusargs = ["+test=full_squash +seed=1"]
