include = "signoff/ldq_pred.limits.toml"
name = "ldq_pred_eco"
design = "designs/ldq_pred.json"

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
start = "build/ldq_pred/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the revision is an ECO on the routed base: cells are added, resized or moved, and floorplan, pins, macros and clock tree stay"

[files]
synth = "build/ldq_pred/synth.v"
def = "build/eco/ldq_pred/final.def"
gds = "build/eco/ldq_pred/final.gds"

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
sdc = ["constraints/ldq_pred.sdc", "eco/revision.sdc"]
vars = { LDQ_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ldq_pred.sdc", "eco/revision.sdc"]
vars = { LDQ_MODE = "shift" }

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout scripts, after synthesis"

# The full-bank squash case, beyond the twelve runs that the bench may have.
[[extra_bench]]
top = "ldq_tb"
files = ["rtl/macros/fakeregfile_64x64.sv", "rtl/ldq_sync.sv", "rtl/ldq_pchash_ram.sv", "rtl/ldq_bank_age.sv", "rtl/ldq_bank_entry.sv", "rtl/ldq_bank.sv", "rtl/ldq_top_dist.sv", "rtl/ldq_top_picker.sv", "rtl/ldq_apb_regs.sv", "rtl/ldq_apb_core.sv", "rtl/ldq_top.sv", "tb/ldq_ref_types.sv", "tb/ldq_instr.sv", "tb/ldq_ref.sv", "tb/ldq_ref_apb.sv", "tb/ldq_core.sv", "tb/ldq_tb.sv"]
plusargs = ["+test=full_squash +seed=1"]
