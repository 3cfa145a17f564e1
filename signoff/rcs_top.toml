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

# Clock-domain crossings (interface description, Clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_cdc_cfg.request_toggle", "u_regs.u_cdc_cfg.acknowledge_toggle",
        "u_regs.u_cdc_reg.request_toggle", "u_regs.u_cdc_reg.reply_toggle"]
reason = "toggle handshakes of the configuration block and of the register access, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each raw reset clears its own domain's synchronizer and the other domain's copy of it, released through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_cdc_cfg.first_sym", "u_regs.u_cdc_cfg.nb_prb0", "u_regs.u_cdc_cfg.sfn_load",
        "u_regs.u_cdc_cfg.sfi_load", "u_regs.u_cdc_cfg.load_request", "u_regs.u_cdc_cfg.marks",
        "u_regs.u_cdc_cfg.hyp", "u_regs.u_cdc_cfg.block"]
reason = "the configuration block is held in fab_clk registers from the commit until the acknowledge returns; core_clk takes it through a clock gate opened by the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_cdc_reg.access_index", "u_regs.u_cdc_reg.access_wdata", "u_regs.u_cdc_reg.access_write"]
reason = "a register access is held in fab_clk registers until its reply returns; core_clk uses it only in the cycle after the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_cdc_reg.reply_rdata"]
reason = "read data are held in core_clk registers until the next request; fab_clk takes them when the synchronized reply toggle changes"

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
