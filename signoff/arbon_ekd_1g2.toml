# Arbon-EKD release 2.0 sign-off configuration: the 1.2 GHz grade of
# release 1.1, built from synthesis in release 1.1's outline

include = "signoff/arbon_ekd.limits.toml"
design = "build/arbon_ekd_1g2/src/design.json"

# The grade's build folder, and the database whose pins and outline it keeps
[vars]
build = "build/arbon_ekd_1g2"
pins_from = "build/arbon_ekd/3_pdn.odb"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Each SRAM counts at least 3.0 mW at 1.2 GHz, the specification's 2.5 mW at
# the same energy per access. In the workload at 833 ps its Liberty gives
# about 2.57 mW, so 0.45 mW is added to each instance.
[power]
workload = "test=workload"
macro_mw.fakeram_256x64 = 0.45

# The functional constraints at the grade's period; scan shift as in
# release 1.1
[[mode]]
name = "func"
sdc = ["constraints/arbon_ekd_func.sdc"]
vars = { clock_period_ps = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/arbon_ekd_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# Scan exists only in the layout, so the RTL leaves scan_in unread and scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "placement swaps every flop for a scan flop with SE on scan_en, puts every clock gate's test enable on scan_en, and stitches eight chains from scan_in to scan_out, so functional mode holds scan_en low"

# Bursts are 256-byte aligned, 16 beats of 16 bytes, INCR
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every burst is 16 beats of 16 bytes, INCR, at a 256-byte aligned address, so these AXI fields are constant"

# The beats of a tile are counted, and only bit 1 of the response marks an error
[[allow]]
what = "unread_input"
names = ["axi_rlast", "axi_rresp[0]"]
reason = "the writer counts the beats of each tile instead of reading rlast, and SLVERR and DECERR both have bit 1 of rresp set while OKAY and EXOKAY do not"

# The grade is a drop-in replacement for release 1.1: the same die, core,
# pins and pin order. Release 1.0's power-grid database holds the same pins,
# supply pins among them, die and core as release 1.1's final database (make
# check-pins), so the grade's build need not wait for release 1.0's route.
[frozen]
start = "$pins_from"
keep = ["pins", "pin_order", "outline"]
reason = "the top level swaps release 1.1 for the 1.2 GHz grade without moving anything"

# The grade's clock is 1.2 GHz
[[goal]]
figure = "period_ns"
max = 0.833
