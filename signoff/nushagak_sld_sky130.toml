include = "signoff/nushagak_sld_sky130.limits.toml"
design = "designs/nushagak_sld_sky130.json"

# The sky130 build is synthesized only, so the checks that need a layout
# (equiv, rtl, structure, crossings, timing, layout and decks) have nothing
# to judge. Run it with --only design,bench,gatesim,size,goals.
[files]
synth = "build/flow/synth_sky130/nushagak_sld.v"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
