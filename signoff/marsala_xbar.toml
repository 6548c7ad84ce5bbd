# Sign-off of the crossbar slice, flat, on ASAP7
include = "signoff/marsala_xbar.limits.toml"
design = "design.json"
# The timing audit at SS needs about 8 h 20 min in shift, in two passes over
# the ports, more than the 8 hours that patience 8 gives (Layout-19, the
# release layout, in the run records)
patience = 10

[files]
synth = "build/synth/marsala_xbar.v"
def = "build/flow/results/asap7/marsala_xbar/base/6_final.def"
gds = "build/flow/results/asap7/marsala_xbar/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, taken by the two-stage reset synchronizer"
