# atyrau-fdeq three-multiplier derivative: the specification's limits for the chip level, three passes a block

kind = "block"
kit = "ihp-sg13g2"
cells = 90000                      # planned cells with three multipliers, from the first synthesis with three
                                   # (90,059); the estimate of about 32,000 left out the per-bin unit's
                                   # multipliers and the decoder's register files

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 1.6                  # 2% per rail at 1.25 times the sustained workload's power

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"     # grid on TopMetal1 and TopMetal2

[decks]
density = true                     # density fill on every layer

# clocks: functional and MBIST modes

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 7.5                    # core at 133 MHz

[[timing.clock]]
name = ["sym_clk"]
modes = ["func", "mbist"]
period_ns = 92.9                   # 8-VSB symbol rate, 10.76 MHz

[[timing.clock]]
name = ["spi_sck"]
modes = ["func", "mbist"]
period_ns = 50.0                   # SPI at 20 MHz

[[timing.clock]]
name = ["llr_clk"]
modes = ["func", "mbist"]
period_ns = 60.0                   # core divided by 8, forwarded with the LLRs

# clocks: scan modes

[[timing.clock]]
name = ["clk"]
modes = ["scan_capture", "scan_shift"]
period_ns = 50.0                   # scan shift at 20 MHz, capture at the tester's rate

[[timing.clock]]
name = ["llr_clk"]
modes = ["scan_capture", "scan_shift"]
period_ns = 400.0
optional = true

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.23]      # hold 50 ps, setup 0.23 ns

# ports: functional and MBIST modes

[[timing.port]]
name = ["sym_data*"]
modes = ["func", "mbist"]
input_ns = [2.0, 18.0]             # front end on the same board, on each edge
both_edges = true

[[timing.port]]
name = ["sym_valid", "sym_sync"]
modes = ["func", "mbist"]
input_ns = [2.0, 18.0]

[[timing.port]]
name = ["spi_mosi", "spi_csn"]
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]             # host MCU, against a full SCK cycle

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "mbist"]
output_ns = [0.0, 20.0]
load_ff = 10000

[[timing.port]]
name = ["llr_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 27.0]            # against the forwarded core/8 clock
load_ff = 10000                    # 10 pF

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "mbist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
optional = true

# ports: scan modes

[[timing.port]]
name = ["*"]
modes = ["scan_capture", "scan_shift"]
input_ns = [0.0, 10.0]             # tester, against the 50 ns test clock
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
load_ff = 10000                    # board load on every output

# goals

[[goal]]
figure = "bench_block_cycles"      # engine cycles per block in the sustained three-pass workload, within one block period
max = 4745

[[goal]]
figure = "bench_llr_latency_ns"    # last symbol to last LLR, within three block periods
max = 107000

[[goal]]
figure = "die_area_um2"            # outline at the RTL freeze: core 2,147.04 um square at 52 %, die 2,868 um square
max = 8226000
