include = "signoff/nushagak_sld_sky130.limits.toml"
design = "designs/nushagak_sld_sky130.json"

[files]
synth = "build/sky130/synth/nushagak_sld.v"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
