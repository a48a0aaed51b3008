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
violation, filled, streamed to GDS and extracted by the committed flow
(runs/029 c, commit 7504439), and a whole run of the sign-off command was
started on it (runs/031). By 02:15 it had passed
LVS, DRC (no marker of a judged rule in 665 windows, the M6 width rule now
met), equivalence, gate-level simulation, coverage, mutants (26 of 30),
crossings, the grid, the macros, power, parasitics, slack and corners:
setup is met by +22.8 ps at SS and hold by +9.7 ps at FF, in both modes at
every corner. Size (74,676 cells against 51,000) and electrical (435 pins
over the 320 ps slew limit at SS under coupling, worst 495.5 ps; every port
now buffered) are open. Its drop, routing, clock and constraint checks had
not reported, so the top's sign-off on this layout is not complete. Timed
flat across the banks, the chain loop meets by +14.9 ps (estimate). The
rule report finds 15 clock segments on M5. Every open item stands in `signoff/pending` with its
figure.

**RTL freeze.** The RTL is frozen at commit 8dabf30, the RTL of the bank's
whole sign-off (runs/026, whose bank RTL has not changed since) and of the
top's layout and sign-off run (runs/029 c, runs/031, not complete). A later
change to `rtl/` needs a reason from a report, a review finding or a failing
test, named in its commit. Coverage of both levels runs in CI from the
freeze on.

## Targets and results

The table compares the requirements' targets with what was measured, and
names the run that measured each figure. Figures that rest on the SRAMs'
typical-only timing view are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, setup at SS (bank) | 1.25 ns, 40 ps uncertainty, 5% OCV | +61.6 ps (estimate, SRAM view typical only) | bank sign-off, SIGNOFF PASS, runs/026 |
| Hold at FF (bank) | 10 ps uncertainty | +10.5 ps | runs/026 |
| Clock, setup and hold (top) | as above | committed flow (run 029 c): +22.8 ps setup at SS, +9.7 ps hold at FF, both modes, every corner met (flow's own extraction: +21.0 ps and +10.1 ps). Banks by their Liberty views (SRAM views typical only: estimate) | runs/031, runs/029 |
| Flat timing across the hierarchy | setup at SS, hold at SS and FF, both modes | committed flow: chain loop +14.9 ps at SS, hold +6.5 ps at FF (estimate) | runs/029 (c), `make flat-timing` |
| Detailed route (top) | no violations | 0 router violations, 0 opens or shorts (`check_wiring`) | runs/029 (c) |
| Die (top) | 2:1 L, northeast 40% x 50% left to the editor | 801.36 x 400.68 um, notch from (480.816, 200.340) um | top floorplan, runs/024 |
| Setup at placement (top) | no worse than -62 ps | +8.4 ps after the placement's repair (estimated wires) | runs/029 (c) |
| Global route overflow (top) | none before detailed routing | 4,471 tracks at placement, 3,378 at the route stage; the router cleared them | runs/029 (c) |
| Ingress throughput | at least 818.4 Gb/s | 819.2 Gb/s | bench `test=workload` on the RTL |
| Egress throughput plus collision slots | at least 818.4 Gb/s | 819.2 Gb/s (0 collisions); 43.07 Gb/s of collision slots in `test=collision` | bench on the RTL |
| Chain turnaround | 4 cycles, read to read | 4 cycles in `test=alternate` | bench on the RTL |
| Ingress while trimming | two cells per cycle (inN_ready high) | 200 of 200 cycles high behind a busy walker (R22; was 59.3% with 132 cycles low before the release list) | bench `test=trim`, phase `walker_busy_ingress` |
| SLVT share | at most 25% of cells | 3.90% of 223,610 cells, both levels routed | runs/029 (c), `make slvt` |
| Partition utilization | 52% | 52.35% routed | runs/026 |
| Channels between partitions | at most 12 um | 11.97 um | runs/029 (c), `make utilization-top` |
| Skew across partitions and top | 100 ps | 44.9 ps at SS, 33.5 ps at FF, flat over 38,292 register clock pins | runs/029 (c), `make skew` |
| Static IR drop | 1% bank, 2% top | bank 0.33%; top not reported: the sign-off runs' drop analysis had not ended when this was written | runs/026, runs/031 |
| Size | 1.5 x 34,000 top cells | 74,676 top cells (bank 9,701) | runs/031 |
| Mutants caught | at least 26 of 30 | bank 26, top 26 (control logic 20 of 20 with the last bench phases) | runs/026, runs/031 |
| Manufacturability rule report | clean on every routed database | bank clean; top: 0 shapes on reserved M7 tracks and padding on all 27,946 listed instances, but 15 segments of 3 clock nets above leaf level on M5 (open) | `make rules`, runs/029 (c) |
| Scan | every chain shifts a pattern through | 36 chains of the top and banks, 0 bits wrong | `make scan-sim-top`, runs/029 (c) |

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the four unit benches (`make unit`) and the function checks of both
levels (`signoff run ... --only lock,design,bench,coverage,mutants`), then
synthesis and layout of the bank through global placement, the equivalence
proof of that netlist, the floorplan checks, and the early sign-off of both
levels. It took 15 minutes on commit 5663be1 in a clean clone with an empty
HOME, on a machine shared with a sign-off run. Other targets:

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
