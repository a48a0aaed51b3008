# Asyut-TM traffic manager slice

Asyut-TM is the shared-buffer traffic manager slice with packet trimming of a
51.2 Tb/s switch. One slice buffers two 400G egress ports in 2,048 cells of
64 bytes (128 KB), held in eight hardened bank partitions (`tm_bank`, 48 SRAM
macros in all) under an L-shaped top level (`tm_slice`). Cells enter on two
valid/ready streams, are written straight into the least loaded bank, and leave
on two credit-controlled egress streams. The control path moves only pointers:
each queue is threaded as four interleaved chains, so a port reads one cell per
cycle through a four-cycle chain loop. A packet that fails dynamic-threshold
admission is cut to its first cell, which leaves ahead of the data queues. The
target is ASAP7 at 800 MHz (SS, 0.63 V, 100 C).

![Routed bank partition](doc/images/tm_bank_final.png)

**Status: not signed off.** The bank partition is sized for its routed cells
(136.8 x 133.9 um) and is routed, filled and streamed to GDS, at 52.09%
utilization with +45.4 ps of setup and +13.3 ps of hold at its route stage
(runs/015). No sign-off run of the resized bank is recorded yet. The top level
is placed on an 801.4 x 400.7 um floorplan, with its stream buses and read
returns split by side of the logic band, and the global route of that placement
still overflows by 24,824 tracks (runs/024). The top's clock tree, routing and
sign-off figures are pending. Every open item stands in `signoff/pending`. The
figures below come from the commit that carries this README.

## Targets and results

The table compares the requirements' targets with what was measured, and
names the run that measured each figure. Figures that rest on the SRAMs'
typical-only timing view are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, setup at SS (bank) | 1.25 ns, 40 ps uncertainty, 5% OCV | +45.4 ps on extracted wires (estimate, SRAM view typical only), no sign-off run of the resized bank yet | route stage of the resized bank, runs/015 |
| Hold at FF (bank) | 10 ps uncertainty | +13.3 ps on extracted wires, with 48 hold buffers at the clock tree stage (3,509 before the 50 ps minimum input delay) | route and clock tree stages, runs/015 |
| Die (top) | 2:1 L, northeast 40% x 50% left to the editor | 801.36 x 400.68 um, notch from (480.816, 200.340) um | top floorplan, runs/024 |
| Setup at placement (top) | no worse than -62 ps | -201.8 ps at placement, -394.9 ps at the stage's global route (estimated wires) | top placement, runs/024 (h) |
| Global route overflow (top) | none before detailed routing | 24,824 tracks at the placement's global route, routing pending | runs/024 (h) |
| Ingress throughput | at least 818.4 Gb/s | 819.2 Gb/s | bench `test=workload` on the RTL |
| Egress throughput plus collision slots | at least 818.4 Gb/s | 819.2 Gb/s (0 collisions) | bench `test=workload` on the RTL |
| Chain turnaround | 4 cycles, read to read | 4 cycles by construction | doc/specification.rst |
| SLVT share | at most 25% of cells | 4.0% (whole slice, placed) | `make slvt`, runs/030 |
| Partition utilization | 52% | 52.09% routed (50.29% at the floorplan) | runs/015 |
| Channels between partitions | at most 12 um | 11.97 um | top floorplan, runs/024 |
| Skew across partitions and top | 100 ps | pending (top clock tree) | |
| Static IR drop | 1% bank, 2% top | not measured | |
| Manufacturability rule report | clean on every routed database | bank: clean on the earlier 132.4 um bank, resized bank and top pending | `make rules-bank`, runs/030 |

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the function checks of both levels (`signoff run ... --only
lock,design,bench,mutants`), then synthesis and layout of the bank through
global placement, the equivalence proof of that netlist, the floorplan checks,
and the early sign-off of both levels. Other targets:

| Target | What it builds or runs |
|---|---|
| `make final-bank views-bank` | the bank from RTL to a routed, filled database, GDS, SPEF and LEF/Liberty views |
| `make place-top` | the top through placement on the bank's views |
| `make own-checks` | the project's own checks (rule report, utilization, SLVT share, flat timing, skew, four-state and scan simulations) |
| `make model` | the Murphi models of the pointer protocol (outside CI; needs the rumur package) |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks |

Required tools: the machine's `signoff` command (the project's sign-off), and
the synthesis, layout, simulation and equivalence tools that `tools/README.rst`
lists with their versions. The ASAP7 kit is used as installed in
`$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/`, `model/` | top-level testbench, unit benches, reference model, protocol models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, placement, clock tree, routing and ECO scripts per level |
| `tools/` | everything that names a tool, with its versions |
| `checks/` | the project's own sign-off scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, microarchitecture, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
