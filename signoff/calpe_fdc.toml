# Calpe-FDC revision A, flat
include = "signoff/calpe_fdc.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/synth/calpe_fdc.v"
odb = "build/final/calpe_fdc.odb"
gds = "build/final/calpe_fdc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/scan_ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/scan_ports.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops and are stitched into 16 chains after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous reset, released through the two-flop reset_sync"

[power]
workload = "test=workload"
