# ==============================================================================
# linosa_sce.common.toml
# Sign-off settings shared by every revision, the grade and the derivative
# ==============================================================================

# Each configuration names its design description, since B1 has its own

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
# Clocks and resets have no budget, but the same driver and load as the data ports
[[timing.port]]
name    = "*_clk"
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name    = "*_rst_n"
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports idle in functional mode with the share of the period that shift gives them
[[timing.port]]
name       = "scan_in*"
modes      = ["func"]
input_pct  = [0, 40]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4

[[timing.port]]
name       = "scan_out*"
modes      = ["func"]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and are stitched into eight chains after global placement, and the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "asserted asynchronously and released through the core_clk reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
reason = "asserted asynchronously and released through the cfg_clk reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.core_req$*", "u_reg_port.enable$*"]
reason = "request level and CTRL.ENABLE, each through a two-flop synchronizer into core_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.core_request*", "u_reg_port.core_counter*", "u_reg_port.core_row*", "u_reg_port.core_replica*", "u_reg_port.g_data[*].value*"]
reason = "request fields and staging row, held while the request is high and taken after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_core.core_ack*", "u_window_former.idle$*", "u_window_former.len_error$*", "u_core_reset_sync.release_second*"]
reason = "acknowledge, idle, length error and core reset levels, each through a two-flop synchronizer into cfg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_core.core_rdata*", "u_reg_core.core_refused*"]
reason = "response, held while the acknowledge is high and read after the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# Power and IR are taken at the sustained rate: over the workload run's
# traffic, from the bench's traffic_start_ns to its traffic_end_ns. The table
# load and the idle time before the traffic are left out (the architecture
# plan, section 15). A run may set another window by its FIGURE names, as
# D0's idle run does (-D power_from=... -D power_to=...).
[vars]
power_from = "traffic_start_ns"
power_to   = "traffic_end_ns"

[power]
mode    = "func"
from_ns = "$power_from"
to_ns   = "$power_to"

# The static IR sources belong to each outline and stand in a file of their
# own that each configuration includes: signoff/linosa_sce.power.toml for
# A0's outline.

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------
# The block takes 2% of the specification's 3% drop budget and leaves 1% to
# the top. The locked limits already set ir_drop_pct, so the tighter bar is a
# goal on the ir check's figure.
[[goal]]
figure = "ir_drop_pct"
max    = 2
