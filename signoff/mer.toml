include = "signoff/mer.limits.toml"
name = "mer-$variant"
design = "design.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/flow/synth/mer_synth.v"
odb = "build/flow/final/mer.odb"
gds = "build/flow/final/mer.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/mer.sdc"]
vars = { MER_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/mer.sdc"]
vars = { MER_MODE = "shift" }

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
