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
(run 036, commit 507aef4). The slice's LEF, Liberty and SDC views are not
built. Its power grid is now laid on the period of the
reserved M7 tracks, so that every M5 strap and every bank supply pin meets
the M8 mesh with a stack (run 034), and a routed ECO stage keeps the clock
trunk on M6 and M7 (run 036). On run 036 the sign-off command's slack
check passes (+35.8 ps setup at SS, +11.9 ps hold at FF) and 15 pins
remain over the slew limit, and the project's own checks pass:
the rule report is clean on both levels, the chain loop meets by +9.8 ps
flat across the banks (estimate) and skew is 37.2 ps. A whole run of the
sign-off command on run 034 (runs/035) had passed lock, design, structure,
bench, coverage, equivalence, gate-level simulation, mutants (28 of 30),
rtl, placement, DRC, crossings, LVS, power, parasitics, slack (+32.9 ps
setup at SS, +9.3 ps hold at FF, both modes), corners, the grid and the
macros when this was written. Size is open (74,676 top cells against 51,000), and so is
electrical (17 pins over the 320 ps slew limit at SS, against 47). Its
drop analysis reads 16.7% on VDD against 2% (39.0% in runs/033): the
banks' current enters at the middle of their supply pins, 10 um from the
nearest strap, and the top's rails are fed every 10.752 um. The grid must
be changed again. The drop analysis now feeds each bump along its 16 um
pad (runs/037); no sign-off drop analysis has run with those points. The run's drop verdict, clock, constraint, routing and
level checks had not reported, since a whole run of the top takes about six
hours, and no whole run of the top has completed. Every open item stands in
`signoff/pending` with its figure.

**RTL freeze.** The RTL is frozen at commit 8dabf30, the RTL of the bank's
whole sign-off (runs/026, whose bank RTL has not changed since) and of the
top's layouts and sign-off runs since (runs 032 to 036). A later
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
| Clock, setup and hold (top) | as above | committed flow (run 036): +35.8 ps setup at SS, +11.9 ps hold at FF, both modes, every corner met (sign-off `--only slack`); run 034 in the whole run: +32.9 ps and +9.3 ps. Banks by their Liberty views (SRAM views typical only: estimate) | runs/036, runs/035 |
| Slew and ports (top) | 320 ps slew limit, a buffer on every port | not met: 15 pins over at SS on run 036 (worst 393.5 ps, none on the scan-enable tree), 2 at TT and 1 at FF; 17 at SS on run 034, 47 on run 032 a; every port buffered | runs/036, runs/035 |
| Flat timing across the hierarchy | setup at SS, hold at SS and FF, both modes | committed flow: chain loop +9.8 ps at SS, hold +29.2 ps at SS and +12.2 ps at FF (estimate) | runs/036, `make flat-timing` |
| Detailed route (top) | no violations | 0 router violations, 0 opens or shorts (`check_wiring`), after the ECO too | runs/034, runs/036 |
| Die (top) | 2:1 L, northeast 40% x 50% left to the editor | 801.36 x 400.68 um, notch from (480.816, 200.340) um | top floorplan, runs/024 |
| Setup at placement (top) | no worse than -62 ps | +13.4 ps after the placement's repair (estimated wires) | runs/034 |
| Global route overflow (top) | none before detailed routing | not met: 3,026 tracks at the route stage (3,658 at placement, at most 8 on an edge), which the detailed router cleared | runs/034 |
| Ingress throughput | at least 818.4 Gb/s | 819.2 Gb/s | bench `test=workload` on the RTL |
| Egress throughput plus collision slots | at least 818.4 Gb/s | 819.2 Gb/s (0 collisions); 43.07 Gb/s of collision slots in `test=collision` | bench on the RTL |
| Chain turnaround | 4 cycles, read to read | 4 cycles in `test=alternate` | bench on the RTL |
| Ingress while trimming | two cells per cycle (inN_ready high) | 200 of 200 cycles high behind a busy walker (R22; was 59.3% with 132 cycles low before the release list) | bench `test=trim`, phase `walker_busy_ingress` |
| SLVT share | at most 25% of cells | 4.49% of 236,043 cells, both levels routed | runs/036, `make slvt` |
| Partition utilization | 52% | 52.35% routed | runs/026 |
| Channels between partitions | at most 12 um | 11.97 um | runs/036, `make utilization-top` |
| Skew across partitions and top | 100 ps | 37.2 ps at SS, 26.5 ps at FF, flat over 38,292 register clock pins | runs/036, `make skew` |
| Static IR drop | 1% bank, 2% top | bank 0.33%; top not met: 16.7% on VDD on run 034 (39.0% on run 032 a), worst at the banks, top cells up to 7.1% | runs/026, runs/035, runs/033 |
| Size | 1.5 x 34,000 top cells | not met: 74,676 top cells (bank 9,701) | runs/035 |
| Mutants caught | at least 26 of 30 | bank 26, top 28 (control logic 20 of 20) | runs/026, runs/035 |
| Manufacturability rule report | clean on every routed database | bank and top clean on run 036: 0 shapes on 3,131 reserved M7 tracks, padding on every listed instance, 0 clock segments above leaf level off M6 and M7 (18 on run 034 before the ECO) | `make rules`, runs/036 |
| Scan | every chain shifts a pattern through | 36 chains of the top and banks, 0 bits wrong | `make scan-sim-top`, runs/036 |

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
