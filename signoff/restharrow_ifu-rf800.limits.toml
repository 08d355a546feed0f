# ----------------------------------------------------------------------------
# restharrow_ifu-rf800.limits.toml
# Sign-off limits of the register-file derivative
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                      # twice the planned 50,000

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[timing]
max_delay_ns = 1.25                 # crossings and asynchronous inputs: one clk period

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.25               # 800 MHz
uncertainty_ns = [0.008, 0.039]     # hold 8 ps, setup 39 ps as at 770 MHz

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 10.0               # 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.3]

# ----------------------------------------------------------------------------
# Port budgets, as a share of the period of each port's clock
# ----------------------------------------------------------------------------

[[timing.port]]
name       = "redirect_*"           # the branch unit is adjacent
modes      = ["func"]
input_pct  = [0, 45]
output_pct = [0, 45]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 5

[[timing.port]]
name       = "fill_*"               # L2 is across the core
modes      = ["func"]
input_pct  = [0, 55]
output_pct = [0, 55]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 5

[[timing.port]]
name       = "snoop_*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 5

[[timing.port]]
name       = "tlb_fill_*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 5

[[timing.port]]
name       = "window_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 5

[[timing.port]]
name       = "invalidate_*"
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 5

[[timing.port]]
name       = "csr_*"                # on reg_clk
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 5

# ----------------------------------------------------------------------------
# Layout and power
# ----------------------------------------------------------------------------

[limits]
ir_drop_pct = 3                     # static drop on each rail

[routing]
top_layer        = "M7"             # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[power]
macro_mw.fakeram7_64x28     = 1.0   # estimates: the macros have no power data
macro_mw.fakeregfile_128x64 = 1.5

# ----------------------------------------------------------------------------
# Bench figures
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_window_throughput_pct"     # windows per 100 cycles, no fill or snoop
min    = 100

[[goal]]
figure = "bench_redirect_latency_cycles"   # worst redirect to first window
max    = 10

# ----------------------------------------------------------------------------
# Outline, 80% of the area of the 770 MHz database's 32,257.5 um2
# ----------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"                    # about 135.8 x 190.1 um
min    = 25700
max    = 25806

[[goal]]
figure = "die_aspect"                      # height over width
value  = "die_height_um / die_width_um"
min    = 1.38
max    = 1.42
