# ============================================================================
# tsu.toml : sign-off configuration of revision A
# ============================================================================

include = ["signoff/tsu.limits.toml", "signoff/tsu.power.toml"]
design  = "design.json"

[files]
synth = "build/tsu/synth.v"
def   = "build/tsu/6_final.def"
gds   = "build/tsu/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tsu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tsu_shift.sdc"]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# The limits budget the scan ports in shift mode only. In func mode the
# chains carry no data and the constraints time them to their chain's clock
# with a nominal outside delay of 100 ps, which this entry records.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The layout uses a copy of the kit's abstract whose M4 supply stripes end
# at the abstract's own M4 obstruction, 0.076 um clear of the signal pins
# (flow/macro_view.py). The kit's view leaves 0.024 um, which no wire on a
# pin can meet.
[[macro]]
name  = "fakeregfile_128x64"
lef   = "build/tsu/macros/fakeregfile_128x64.lef"
model = ["rtl/macros/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "outside reset pins, asserted asynchronously, released through tsu_reset_sync"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow"

# ----------------------------------------------------------------------------
# Generated files
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "signoff/tsu.power.toml"
built     = "build/tsu/power_sources.toml"
