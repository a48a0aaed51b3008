# tm_bank: one of the eight identical bank partitions of the tm_slice traffic manager
kind = "block"
kit = "asap7"
cells = 40000                  # twice the specification's estimate of 20,000 cells for one bank

[limits]
ir_drop_pct = 1.0              # the bank's share of the 3 % static drop; tm_slice holds 2 %

[routing]
top_layer = "M5"               # partitions route on M1-M5
top_supply_layer = "M5"        # M6-M7 above a bank are the top's

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeram_256x64 = 3.5 }   # the specification's estimates

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25               # 800 MHz at SS 0.63 V 100 C
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # 100 MHz scan shift
uncertainty_ns = [0.010, 0.040]
