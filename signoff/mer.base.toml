# Base database, as the flow builds it

[files]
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
