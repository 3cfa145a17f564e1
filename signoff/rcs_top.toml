include = ["signoff/rcs_top.limits.toml", "signoff/rcs_top.power.toml"]
design = "design.json"
patience = 4

# The database judged: the ECO stage's, which is the routed one where nothing was left to repair
# (-D stage=final judges the routed one); the GDS streamed from it (build/flow/final.gds from make,
# another name with -D gds=NAME)
[vars]
stage = "eco"
gds = "final"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/$gds.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The kit's extra DRC rules are left out, as at a release of a block of over 10,000 cells. On this
# die one part of them takes 1 h 44 min alone; they were run apart from sign-off on the routed GDS
# (runs 017 and 019).
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/rcs_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcs_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rcs_top_capture.sdc"]

# Clock-domain crossings (specification, Clocks, resets and modes)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_cdc_cfg.request_toggle", "u_regs.u_cdc_cfg.acknowledge_toggle",
        "u_regs.u_cdc_reg.request_toggle", "u_regs.u_cdc_reg.reply_toggle"]
reason = "toggle handshakes of the configuration block and of the register access, each into a two-stage synchronizer; each toggle, its synchronizer and the edge register behind it are cleared together by the core reset (taken into fab_clk for the fab_clk side) and never by the fab reset, so a reset of either domain is not taken as a transfer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each raw reset clears only reset synchronizers, released through two stages: core_rst_n its own domain's and the fab_clk copy that clears the fab_clk side of the handshakes, fab_rst_n its own domain's alone, so that no reset of one domain clears a flop that the other domain loads"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_cdc_cfg.first_sym", "u_regs.u_cdc_cfg.nb_prb0", "u_regs.u_cdc_cfg.sfn_load",
        "u_regs.u_cdc_cfg.sfi_load", "u_regs.u_cdc_cfg.load_request", "u_regs.u_cdc_cfg.marks",
        "u_regs.u_cdc_cfg.hyp", "u_regs.u_cdc_cfg.block"]
reason = "the configuration block is held in fab_clk registers without asynchronous reset from the commit until the acknowledge returns, and a fab reset clears them at a fab_clk edge only once no commit is in flight; core_clk takes it through a clock gate opened by the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_cdc_reg.access_index", "u_regs.u_cdc_reg.access_wdata", "u_regs.u_cdc_reg.access_write"]
reason = "a register access is held in fab_clk registers that only the core reset clears, from the request until its reply returns, and its toggle follows one cycle after them; core_clk uses them only in the cycle after the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_cdc_reg.reply_rdata"]
reason = "read data are held in core_clk registers without reset until the next request, so a core reset cannot change them under the take; fab_clk takes them when the synchronized reply toggle changes"

# The design's bench holds the tool's limit of twelve runs, so the detector ring case runs as a
# second bench of the same testbench
[[extra_bench]]
top = "rcs_tb"
files = ["tb/rcs_tb.sv"]
plusargs = ["+test=neighbours"]

# Scan is stitched after synthesis; the functional comparison holds the shift enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis; scan_in reaches only the chains and scan_out is tied low in the RTL"

# Inputs that the design does not read (interface description, Ports)
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]",
         "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "an AHB-Lite slave needs only htrans[1] to tell NONSEQ and SEQ from IDLE and BUSY; an RE carries I in bits 11:0 and Q in bits 27:16, and the other bits are ignored (interface description, Ports)"

# A fab reset that clears the block under a commit in flight must fail the fab reset phase run
[[fault]]
name = "clear_in_flight"
patch = "tests/cases/faults/clear_in_flight.patch"
command = "scripts/reset_phase.sh"
says = "reset_phase: FAIL"

# Hand-off views, built by make handoff from the database judged here (flow/handoff.mk)
[[rebuilt]]
committed = "views/rcs_top.lef"
built = "build/handoff/rcs_top.lef"

[[rebuilt]]
committed = "views/rcs_top_slow_1p08V_125C.lib"
built = "build/handoff/lib/rcs_top_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/rcs_top_fast_1p32V_m40C.lib"
built = "build/handoff/lib/rcs_top_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/rcs_top_typ_1p20V_25C.lib"
built = "build/handoff/lib/rcs_top_typ_1p20V_25C.lib"
