# Arbon-EKD sign-off configuration

include = "signoff/arbon_ekd.limits.toml"
design = "design.json"

# The build folder; another can be named with -D build=FOLDER
[vars]
build = "build/arbon_ekd"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Each SRAM counts at least 2.5 mW. In the workload its Liberty gives 2.15 to
# 2.17 mW (1.345 pJ on each clock edge and 0.13 mW of leakage), so the
# difference of 0.35 mW is added to each instance, rounded up.
[power]
workload = "test=workload"
macro_mw.fakeram_256x64 = 0.36

[[mode]]
name = "func"
sdc = ["constraints/arbon_ekd_func.sdc"]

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
