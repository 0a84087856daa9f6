# ============================================================================
# cdec.limits.toml: specification limits of the decoder block
# ============================================================================

kind  = "block"
kit   = "asap7"

# Planned size, corrected at trial synthesis: about 160,000 cells at 8
# elements per path, the low end of the accepted range. The ceiling is twice
# that, because synthesis settings alone move the count by half.
cells = 320000

# ----------------------------------------------------------------------------
# Bars
# ----------------------------------------------------------------------------

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Each SRAM counts 2.5 mW in the static IR-drop analysis.
[power]
macro_mw.fakeram_256x64     = 2.5
macro_mw.fakeram7_64x256    = 2.5
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeregfile_64x64  = 2.5
macro_mw.fakeram7_256x32    = 2.5

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = ["clk", "ring_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["llr_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["dec_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["ring_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Scan ports, clocks, resets, and the data ports in shift mode.
[[timing.port]]
name       = ["*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

# Mean cycles per 512-bit polar candidate in the workload run
[[goal]]
figure = "bench_polar_cycles"
max    = 1000

# Mean cycles per 2,048-bit turbo block at 8 iterations in the workload run
[[goal]]
figure = "bench_turbo_cycles"
max    = 9500

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Fixed at RTL freeze: die 293.328 x 196.560 um, core 289.008 x 192.240 um,
# 1.5:1 at 52% starting utilization.
[[goal]]
figure = "die_area_um2"
min    = 57600
max    = 57700
