# ============================================================================
# tsu_reve.toml : sign-off configuration of revision E
# ============================================================================

include = ["signoff/tsu_reve.limits.toml", "signoff/tsu.power.toml"]
design  = "$design_file"

[vars]
design_file = "build/reve/src/design.json"

# Revision E is revision D's function timed at 1.5 GHz, laid out afresh by
# revision A's flow from its own patched copy of the sources
[files]
synth = "build/reve/synth.v"
def   = "build/reve/6_final.def"
gds   = "build/reve/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------------------

# Every layer is laid anew. Only what the top level sees of the block stays
# as revision D has it.
[frozen]
start  = "build/revd/6_final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "revision E is a drop-in replacement for revision D at the top level, so its pin shapes, pin order and die and core outline are revision D's"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/reve/src/constraints/tsu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/reve/src/constraints/tsu_shift.sdc"]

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
lef   = "build/reve/macros/fakeregfile_128x64.lef"
model = ["build/reve/src/rtl/macros/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "outside reset pins, asserted asynchronously, released through tsu_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request"]
to     = ["u_regs.u_request_sync.first_stage"]
stages = 2
reason = "register access request from the bus side, a level held until acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.acknowledge"]
to     = ["u_regs.u_acknowledge_sync.first_stage"]
stages = 2
reason = "register access acknowledge from the core side, a level held until request is seen low"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.second_stage"]
to     = ["u_regs.u_core_reset_sync.first_stage"]
stages = 2
reason = "synchronized core reset taken to the bus side as a level, so that accesses end with ERROR during a core reset"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.hold_address", "u_regs.hold_write", "u_regs.hold_wdata"]
reason = "bus hold registers, loaded only while request is low and acknowledge is seen low, and read by the core only in the cycle it performs the access, after u_request_sync sees request high"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_data"]
to     = ["u_regs.bus_rdata"]
reason = "core read data, loaded once when the access is performed and taken by the bus side only when u_acknowledge_sync sees acknowledge high"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "htrans[0]", "hburst", "hprot"]
reason = "the slave serves word accesses only and starts a transfer on htrans[1], and ignores hburst and hprot (Tabora-TSU interface, sections 1 and 5.1)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow"

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline joins the targets at RTL freeze (Tabora-TSU specification,
# section 15). The area goal is the limits' own, and these keep the 1.5:1
# ratio.
[[goal]]
figure = "die_width_um"
max    = 168.588

[[goal]]
figure = "die_height_um"
max    = 252.72

# ----------------------------------------------------------------------------
# Generated files
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "signoff/tsu.power.toml"
built     = "build/reve/power_sources.toml"
