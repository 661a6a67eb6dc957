# Calpe-FDC revision B, an ECO of the routed revision A database
include = ["signoff/calpe_fdc_revb.limits.toml", "signoff/calpe_fdc.limits.toml"]
design = "design.json"
patience = 6

[files]
synth = "build/synth/calpe_fdc.v"
odb = "build/revb/calpe_fdc.odb"
gds = "build/revb/calpe_fdc.gds"

[frozen]
start = "build/final/calpe_fdc.odb"
keep = ["ports", "logic", "clock_tree", "pins", "outline"]
except = ["err_*"]
reason = "revision B moves the error-return pins from the east edge to the east end of the south edge"

[[mode]]
name = "func"
sdc = ["constraints/revb/func.sdc", "constraints/scan_ports.sdc"]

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
