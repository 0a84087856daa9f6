# ============================================================================
# cdec_eco.toml: sign-off configuration of the ECO revision
# ============================================================================

include  = "signoff/cdec.limits.toml"
design   = "design.json"
patience = 4

# The ECO's build folder and the base build it starts from, which make
# passes as -D build=... -D base=...
[vars]
build = "build/flow/eco"
base  = "build/flow"

# The ECO changes no logic, so the netlist to compare with is the base's.
[files]
synth = "$base/synth.v"
odb   = "$build/final.odb"
gds   = "$build/views/cdec.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The locked port entries for llr_* and dec_* bind first, so this run holds
# the ECO's budgets of 555 and 611 ps only to no easier than 500 ps. The
# budgets themselves are checked by scripts/check_eco.tcl.
[[mode]]
name = "func"
sdc  = ["eco/cdec_eco_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cdec_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The shipped fakeram models OR each write into the old word, the register
# file models have other ports than their Liberty, and fakeram7_64x256 ships
# an empty stub, so every macro is simulated from the project's own model.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The RTL has the scan ports, with scan_out tied low. The flow swaps every
# flop but the synchronizers' for a scan flop and stitches the chains after
# placement, so the scan data ports change at layout.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.core_acknowledge", "u_ring.request", "u_ring.reset_flag", "u_ring.u_reset_to_ring.stages[1]"]
reason = "ring request and core acknowledge, and the core reset state and its acknowledge, are levels held until answered, each through a two-flop cdec_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.request_data", "u_ring.request_write", "u_ring.request_address"]
reason = "request words are held in the ring domain from request to acknowledge, and the core takes them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.core_status", "u_ring.core_result"]
reason = "response words are held in the core domain until acknowledged, and the ring takes them only on its synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset pin is asserted asynchronously and released through its own two-flop synchronizer"

# ----------------------------------------------------------------------------
# Frozen against the base
# ----------------------------------------------------------------------------

# The pins of the decoded output move, and so do their port buffers, which
# the base's port buffering names input* and output*. Fill is redone, and
# the placement check leaves it out.
[frozen]
start  = "$base/final.odb"
keep   = ["logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
# The base's final stage names the port buffer of each of the 40 decoded-
# output ports port_buffer_PORT, found by the net it drives (flow/final.tcl),
# and the ECO moves only these (eco/eco.tcl stops on any other).
except = ["dec_*", "port_buffer_dec_*"]
reason = "the decoded-output pins move to the south edge, and only their port buffers follow them"

# ----------------------------------------------------------------------------
# ECO goals
# ----------------------------------------------------------------------------

# At most 3% of the base's cells added or moved. The base's count is the
# ECO's, less what it added and plus what it removed.
[[goal]]
figure = "eco_touched_share"
value  = "(cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 0.03

[[goal]]
figure = "cells_removed"
max    = 0
