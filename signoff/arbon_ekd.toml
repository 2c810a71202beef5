# Arbon-EKD sign-off configuration

include = "signoff/arbon_ekd.limits.toml"
design = "design.json"

[files]
synth = "build/arbon_ekd/1_synth.v"
odb = "build/arbon_ekd/4_place.odb"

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
