# Calorimeter-track matcher sign-off configuration

include = "signoff/ctm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ctm/synth.v"
odb = "build/ctm/final.odb"
gds = "build/ctm/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ctm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctm_shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

# Scan ports stand in the RTL with scan_out tied low; the chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; functional mode holds scan_en and test_mode low"
