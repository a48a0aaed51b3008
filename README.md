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
(run 032 a, commit 79de1cd), and a whole run of the sign-off command was
started on it (runs/033). Its static drop analysis, the first to reach
the top, finds 39.0% on VDD and 29.8% on VSS against 2%: each bank's
current enters through 48 via stacks on 8 of its 25 supply pins, and the
top's own cells drop up to 14.7%. The grid must be rebuilt. LVS, DRC,
equivalence, gate-level simulation, coverage, mutants (28 of 30),
crossings, the grid, the macros, power, parasitics, slack and corners pass:
setup is met by +22.1 ps at SS and hold by +8.1 ps at FF, in both modes at
every corner. Size (74,676 cells against 51,000) and electrical
(47 pins over the 320 ps slew limit at SS, worst 402.1 ps on the
scan-enable tree, against 435 on run 029 c) are open. Timed flat across the
banks, the chain loop meets by +16.9 ps (estimate), and the rule report is
clean on both levels. Every open item stands in `signoff/pending` with its
figure. The run's clock, constraint, routing and level checks had not
reported when this was written: its constraint audit passes twice over
the 2,339 ports on one core, and the routing check waits behind it, so a
whole run of the top takes about five and a half to six hours. The
routing check passed alone on the layout of run 029 c (runs/031).

**RTL freeze.** The RTL is frozen at commit 8dabf30, the RTL of the bank's
whole sign-off (runs/026, whose bank RTL has not changed since) and of the
top's layout and whole sign-off run (run 032 a, runs/033). A later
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
| Clock, setup and hold (top) | as above | committed flow (run 032 a): +22.1 ps setup at SS, +8.1 ps hold at FF, both modes, every corner met (flow's own extraction: +20.7 ps and +10.2 ps). Banks by their Liberty views (SRAM views typical only: estimate) | runs/033, runs/032 |
| Slew and ports (top) | 320 ps slew limit, a buffer on every port | not met: 47 pins over at SS (worst 402.1 ps, on the scan-enable tree), 1 at TT and FF (435 at SS on run 029 c); every port buffered | runs/033 |
| Flat timing across the hierarchy | setup at SS, hold at SS and FF, both modes | committed flow: chain loop +16.9 ps at SS, hold +26.2 ps at SS and +6.6 ps at FF (estimate) | runs/032 (a), `make flat-timing` |
| Detailed route (top) | no violations | 0 router violations, 0 opens or shorts (`check_wiring`) | runs/032 (a) |
| Die (top) | 2:1 L, northeast 40% x 50% left to the editor | 801.36 x 400.68 um, notch from (480.816, 200.340) um | top floorplan, runs/024 |
| Setup at placement (top) | no worse than -62 ps | +6.4 ps after the placement's repair (estimated wires) | runs/032 (a) |
| Global route overflow (top) | none before detailed routing | not met: 3,638 tracks at the route stage (at most 8 on an edge), which the detailed router cleared | runs/032 (a) |
| Ingress throughput | at least 818.4 Gb/s | 819.2 Gb/s | bench `test=workload` on the RTL |
| Egress throughput plus collision slots | at least 818.4 Gb/s | 819.2 Gb/s (0 collisions); 43.07 Gb/s of collision slots in `test=collision` | bench on the RTL |
| Chain turnaround | 4 cycles, read to read | 4 cycles in `test=alternate` | bench on the RTL |
| Ingress while trimming | two cells per cycle (inN_ready high) | 200 of 200 cycles high behind a busy walker (R22; was 59.3% with 132 cycles low before the release list) | bench `test=trim`, phase `walker_busy_ingress` |
| SLVT share | at most 25% of cells | 3.97% of 231,701 cells, both levels routed | runs/032 (a), `make slvt` |
| Partition utilization | 52% | 52.35% routed | runs/026 |
| Channels between partitions | at most 12 um | 11.97 um | runs/032 (a), `make utilization-top` |
| Skew across partitions and top | 100 ps | 52.1 ps at SS, 34.1 ps at FF, flat over 38,292 register clock pins | runs/032 (a), `make skew` |
| Static IR drop | 1% bank, 2% top | bank 0.33%; top not met: 39.0% on VDD and 29.8% on VSS, worst at the banks (open) | runs/026, runs/033 |
| Size | 1.5 x 34,000 top cells | not met: 74,676 top cells (bank 9,701) | runs/033 |
| Mutants caught | at least 26 of 30 | bank 26, top 28 (control logic 20 of 20) | runs/026, runs/033 |
| Manufacturability rule report | clean on every routed database | bank and top clean: 0 shapes on reserved M7 tracks, padding on all 27,958 listed top instances, 0 clock segments above leaf level off M6 and M7 (run 029 c had 15 on M5) | `make rules`, runs/032 (a) |
| Scan | every chain shifts a pattern through | 36 chains of the top and banks, 0 bits wrong | `make scan-sim-top`, runs/032 (a) |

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
| `make place-top`, `make route-top`, `make eco-top`, `make final-top` | the top through placement, routing, the routed ECO (clock trunk layers and timing), or fill, GDS and SPEF, on the bank's views |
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
