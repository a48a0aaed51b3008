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
0.33% static drop. The top level (801.4 x 400.7 um) is routed with no router
violation, filled, streamed to GDS and extracted (runs/027), and the sign-off
command has run on it in full (runs/028, on the layout of run 027 b, built at
commit a057ce7 and judged with the bench of commit 19bbd9a); its clock,
constraint, power, drop and routing checks had not reported when this was
written. The top meets
setup and hold in both modes at every corner, the DRC deck finds one rule
broken in the 665 windows that the command draws, and LVS, equivalence,
gate-level simulation, coverage and mutants pass. Its sign-off stays open on three items: coupling lifts the slew
of 54 pins over the 320 ps limit and 23 ports have no input buffer
(electrical), the M6 pads of the M5-to-M8 supply via stacks break the 640 nm
M6 width rule (drc), and the top synthesizes to 72,287 cells against 51,000
(size). The committed flow (run 027 c, from commit 6a76a42) keeps 20 ps of
setup in hand on extracted wires: sign-off's timing group alone reads +17.3 ps
at SS on it, and +15.9 ps timed flat across the banks, but 463 pins over the
slew limit. Every open item stands in `signoff/pending` with its figure.

## Targets and results

The table compares the requirements' targets with what was measured, and
names the run that measured each figure. Figures that rest on the SRAMs'
typical-only timing view are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, setup at SS (bank) | 1.25 ns, 40 ps uncertainty, 5% OCV | +61.6 ps (estimate, SRAM view typical only) | bank sign-off, SIGNOFF PASS, runs/026 |
| Hold at FF (bank) | 10 ps uncertainty | +10.5 ps | runs/026 |
| Clock, setup and hold (top) | as above | run 027 b: +4.0 ps setup at SS, +8.0 ps hold at FF (both modes, every corner met); run 027 c: +17.3 ps and +9.0 ps. Banks by their Liberty views (SRAM views typical only: estimate) | runs/028 |
| Flat timing across the hierarchy | setup at SS, hold at SS and FF, both modes | committed flow: chain loop +15.9 ps at SS, hold +3.0 ps at FF (estimate); signed-off layout: -5.7 ps at SS | runs/027 (c, b), `make flat-timing` |
| Detailed route (top) | no violations | 0 router violations, 0 shorts or opens (`check_wiring`) | runs/027 (b, c) |
| Die (top) | 2:1 L, northeast 40% x 50% left to the editor | 801.36 x 400.68 um, notch from (480.816, 200.340) um | top floorplan, runs/024 |
| Setup at placement (top) | no worse than -62 ps | +2.6 ps after the placement's repair (estimated wires) | runs/027 (b) |
| Global route overflow (top) | none before detailed routing | 2,631 tracks at placement, 2,461 at the route stage; the router cleared them | runs/027 (b) |
| Ingress throughput | at least 818.4 Gb/s | 819.2 Gb/s | bench `test=workload` on the RTL |
| Egress throughput plus collision slots | at least 818.4 Gb/s | 819.2 Gb/s (0 collisions); 43.07 Gb/s of collision slots in `test=collision` | bench on the RTL |
| Chain turnaround | 4 cycles, read to read | 4 cycles in `test=alternate` | bench on the RTL |
| SLVT share | at most 25% of cells | 3.54% of 222,041 cells, both levels routed | runs/027 (c), `make slvt` |
| Partition utilization | 52% | 52.35% routed | runs/026 |
| Channels between partitions | at most 12 um | 11.97 um | runs/027, `make utilization-top` |
| Skew across partitions and top | 100 ps | 77.8 ps at SS, 55.2 ps at FF, flat over 37,920 register clock pins | runs/027 (b, c), `make skew` |
| Static IR drop | 1% bank, 2% top | bank 0.33%; top not reported: the sign-off run's drop analysis had not ended when this was written | runs/026, runs/028 |
| Size | 1.5 x 34,000 top cells | 72,287 top cells (bank 9,701) | runs/028 |
| Mutants caught | at least 26 of 30 | bank 26, top 26 | runs/026, runs/028 |
| Manufacturability rule report | clean on every routed database | bank clean; top clean (0 shapes on reserved M7 tracks, 0 clock segments off M6-M7, padding on all 26,116 listed instances) | `make rules`, runs/027 (b, c) |
| Scan | every chain shifts a pattern through | 36 chains of the top and banks, 0 bits wrong | `make scan-sim-top`, runs/027 (b, c) |

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the four unit benches (`make unit`) and the function checks of both
levels (`signoff run ... --only lock,design,bench,mutants`), then synthesis and
layout of the bank through global placement, the equivalence proof of that
netlist, the floorplan checks, and the early sign-off of both levels. It took
24 minutes on commit 213b85e, on a machine shared with layout runs. Other targets:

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
