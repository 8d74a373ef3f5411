include = "signoff/magpie_l2.limits.toml"
design = "design.json"

[files]
synth = "build/magpie_l2/1_synth.v"
odb = "build/magpie_l2/7_final.odb"
gds = "build/magpie_l2/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/magpie_l2.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/magpie_l2.shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
