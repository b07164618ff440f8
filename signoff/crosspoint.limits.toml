# Crosspoint partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 46000                      # ceiling: twice the planned 23,000

[limits]
ir_drop_pct = 1.0                  # partition share of the 3% static drop

[power]
macro_mw.fakeregfile_64x64 = 1.2   # per SRAM

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 1.0                 # Gray pointers, held data and strap crossings

[[timing.clock]]
name = "*"
modes = ["func", "func_pair"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 140.292 x 118.800 um at 48% utilization, within 1%

[[goal]]
figure = "die_area_um2"
max = 16834
