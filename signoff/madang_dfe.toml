include = "signoff/madang_dfe.limits.toml"
design = "design.json"

[files]
synth = "build/madang_dfe/synth/madang_dfe.v"
def = "build/madang_dfe/flow/results/final.def"
gds = "build/madang_dfe/flow/results/final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
