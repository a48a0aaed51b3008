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

![Routed top level with its eight bank partitions](doc/images/tm_slice_final.png)

**Status: not signed off.** The bank partition passes the sign-off command
in full (SIGNOFF PASS, runs/026): +61.6 ps of setup at SS (estimate, the
SRAM views are typical only), +10.5 ps of hold at FF, 52.35% utilization and
0.33% static drop. The top level (801.4 x 400.7 um) is placed, its clock
tree meets timing on estimated wires (+47.7 ps setup, +10.0 ps hold), and it
is routed and streamed to GDS, but its detailed route was stopped at its
time limit with 3,184 router violations and no parasitics were extracted
(runs/025), so the top's sign-off has not been run. The top's mutant score
is 25 of 30 against a bar of 26. Every open item stands in `signoff/pending`
with its figure. The figures below come from the commit that carries this
README.

## Targets and results

The table compares the requirements' targets with what was measured, and
names the run that measured each figure. Figures that rest on the SRAMs'
typical-only timing view are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, setup at SS (bank) | 1.25 ns, 40 ps uncertainty, 5% OCV | +61.6 ps (estimate, SRAM view typical only) | bank sign-off, SIGNOFF PASS, runs/026 |
| Hold at FF (bank) | 10 ps uncertainty | +10.5 ps, with 25 hold buffers at the clock tree stage (3,509 before the 50 ps minimum input delay) | runs/026, runs/015 |
| Clock, setup and hold (top) | as above | +47.7 ps setup at SS and +10.0 ps hold at FF at the clock tree stage, estimated wires; routed top not extracted | runs/025 |
| Detailed route (top) | no violations | 3,184 router violations when the 30-minute limit stopped it | runs/025 (d) |
| Die (top) | 2:1 L, northeast 40% x 50% left to the editor | 801.36 x 400.68 um, notch from (480.816, 200.340) um | top floorplan, runs/024 |
| Setup at placement (top) | no worse than -62 ps | -280.4 ps at placement, before timing repair (estimated wires) | runs/025 (c) |
| Global route overflow (top) | none before detailed routing | 6,454 tracks at placement, 11,030 at the route stage, 2 gcell edges short of free tracks | runs/025 (c, d) |
| Ingress throughput | at least 818.4 Gb/s | 819.2 Gb/s | bench `test=workload` on the RTL |
| Egress throughput plus collision slots | at least 818.4 Gb/s | 819.2 Gb/s (0 collisions); 43.07 Gb/s of collision slots in `test=collision` | bench on the RTL |
| Chain turnaround | 4 cycles, read to read | 4 cycles in `test=alternate` | bench on the RTL |
| SLVT share | at most 25% of cells | bank 3.7% routed, top 4.1% at the clock tree | runs/026, runs/025 |
| Partition utilization | 52% | 52.35% routed | runs/026 |
| Channels between partitions | at most 12 um | 11.97 um | top floorplan, runs/024 |
| Skew across partitions and top | 100 ps | not measured (no extracted top) | |
| Static IR drop | 1% bank, 2% top | bank 0.33%; top not measured | runs/026 |
| Mutants caught | at least 26 of 30 | bank 26, top 25 | CI, runs/026 |
| Manufacturability rule report | clean on every routed database | bank: clean; routed top: reserved tracks and padding clean, 13 segments of the clock root on M5 at its pin | `make rules-bank`, `make rules-top`, runs/025 |

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the four unit benches (`make unit`) and the function checks of both
levels (`signoff run ... --only lock,design,bench,mutants`), then synthesis and
layout of the bank through global placement, the equivalence proof of that
netlist, the floorplan checks, and the early sign-off of both levels. It took
15.5 minutes on commit f294ff5. Other targets:

| Target | What it builds or runs |
|---|---|
| `make final-bank views-bank` | the bank from RTL to a routed, filled database, GDS, SPEF and LEF/Liberty views |
| `make place-top`, `make route-top`, `make final-top` | the top through placement, routing, or fill, GDS and SPEF, on the bank's views |
| `make power-sources` | rewrites `signoff/tm_slice_power.toml`, the top's bump feed points, from the floorplan |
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
