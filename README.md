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

![Routed top level of run 043 with its eight bank partitions](doc/images/tm_slice_final.png)

**Status: not signed off; size is the one open sign-off check.** The RTL
carries four repairs, each with a testbench phase that failed before it:
both streams are taken at two cells per cycle into one queue (trimmed-header
queues included), a port no longer idles at packet boundaries at quantum 0
or 1, the packet builder counts the entry that leaves in its room checks, so
that `inN_ready` stays high in the sustained workload, and `FREE_CELLS`
reads every cell free when read at the first edge after a core reset. The
sign-off command's function checks pass on it (lock, design, bench, coverage
and mutants, `--only`), as do the unit benches.

Padding counts clock pins, so every scan flop has a free site each side.
The bank passes the sign-off command in full (SIGNOFF PASS, runs/038, and
again on its rebuild in runs/042): +48.4 ps of setup at SS (estimate, the
SRAM views are typical only), +14.3 ps of hold at FF, 52.11% utilization
and 0.31% static drop.

The top (801.4 x 400.7 um) is laid out from the current RTL (runs/042 c),
with a buffer at every `scan_out` port and a dense supply mesh on M8 and
M9. The eco stage on its route database gives the `scan_out` buffers that
stand far from their ports a stronger cell and buffers the last pins over
a slew limit (runs/043). The final stage reads +21.9 ps setup at SS and
+10.1 ps hold, with 0 router violations.

The sign-off command's whole run on this layout (runs/044) ends SIGNOFF
OPEN: 28 checks pass and size is open, since the RTL maps to 75,588 top
cells against 51,000. Slack is +25.5 ps setup and +9.4 ps hold in every
mode and corner, the worst slew 298 ps against 320 ps, static drop 1.89%
on VDD and 1.91% on VSS against 2%, and power 489.0 mW (estimates, SRAM
views typical only). DRC, LVS, routing, clocks and the constraint checks
pass. The project's own rule, channel, SLVT, flat timing, skew and scan
checks pass on it (runs/043). The picture above is of this layout. Every
open item stands in `signoff/pending` with its figure.

Of the current design (the RTL of commit cc693d4 and the flow of commit
0a32674), the top's GDS, netlist and SPEF were built by the final stage of
runs/043, after its eco stage, and `make final-top` builds them again from
a clean checkout; the views of runs/036 are of the RTL before the repairs
of commit 2e4b642. The slice's LEF, Liberty and SDC views are not built.

**RTL freeze.** The RTL is frozen at commit cc693d4, the RTL of the
repairs above and of runs/042. The bank's RTL has not changed since
runs/026. A later change to `rtl/` needs a reason from a report, a review
finding or a failing test, named in its commit. Coverage of both levels
runs in CI.

## Targets and results

The table compares the requirements' targets with what was measured, and
names the run that measured each figure. Figures that rest on the SRAMs'
typical-only timing view are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, setup at SS (bank) | 1.25 ns, 40 ps uncertainty, 5% OCV | +48.4 ps (estimate, SRAM view typical only) | bank sign-off, SIGNOFF PASS, runs/038 |
| Hold at FF (bank) | 10 ps uncertainty | +14.3 ps | runs/038 |
| Clock, setup and hold (top) | as above | +25.5 ps setup at SS, +9.4 ps hold at FF, every mode and corner, by the sign-off command (banks by their Liberty views, SRAM views typical only: estimate) | runs/044, whole run |
| Slew and ports (top) | 320 ps slew limit, a buffer on every port | met: 13 of 13 items, worst slew 298 ps at SS (`u_bank_3/s1_data[297]`), every port has its buffer | runs/044, whole run |
| Flat timing across the hierarchy | setup at SS, hold at SS and FF, both modes | setup +19.0 ps at SS (func, bank 3's link memory to the queue manager), +21.9 ps inside the top; hold +12.4 ps at SS and +10.1 ps at FF (estimate, SRAM views typical only) | runs/043, `make flat-timing` |
| Detailed route (top) | no violations | 0 router violations after the finishing pass, 0 router markers in the ECO | runs/042, runs/043 |
| Die (top) | 2:1 L, northeast 40% x 50% left to the editor | 801.36 x 400.68 um, notch from (480.816, 200.340) um | top floorplan, runs/024 |
| Setup at placement (top) | no worse than -62 ps | -6.8 ps after the placement's repair (wires estimated by the extraction rules) | runs/042 |
| Global route overflow (top) | none before detailed routing | not met: 20,000 tracks at the route stage (6,046 at placement), 15,255 of them on M2 to M4; detailed routing ends with 0 violations | runs/042 |
| Ingress throughput | at least 818.4 Gb/s | 819.2 Gb/s, with `inN_ready` high in every cycle of the window and of four spans of short packets | bench `test=workload` on the RTL |
| Egress throughput plus collision slots | at least 818.4 Gb/s | 819.2 Gb/s (0 collisions) in `test=workload`; 767.19 Gb/s plus 52.01 Gb/s of collision slots in `test=collision`; one cell per cycle at quantum 0 and 1 (phase `small_quanta` of `test=alternate`) | bench on the RTL |
| Bank count | six to eight banks, throughput unchanged | 819.2 Gb/s in and out with `inN_ready` high in every cycle of `test=workload` at 6, 7 and 8 banks; every test passes at each count | bench on the RTL, `make bench-banks` |
| Chain turnaround | 4 cycles, read to read | 4 cycles in `test=alternate` | bench on the RTL |
| Ingress while trimming | two cells per cycle (inN_ready high) | 200 of 200 cycles high behind a busy walker; both streams high in 5,024 of 5,024 cycles with trimmed headers of one port from both streams | bench `test=trim`, phases `walker_busy_ingress` and `trim_flood` |
| SLVT share | at most 25% of cells | 6.24% of 235,981 cells, both levels routed | runs/043, `make slvt` |
| Partition utilization | 52% | 52.11% routed | runs/038, `make utilization-bank` |
| Channels between partitions | at most 12 um | 11.97 um | runs/043, `make utilization-top` |
| Skew across partitions and top | 100 ps | 41.9 ps at SS, 32.5 ps at FF, flat over the register clock pins of both levels | runs/043, `make skew` |
| Static IR drop | 1% bank, 2% top | bank 0.31%; top 1.89% on VDD (13.3 mV at `u_bank_5`) and 1.91% on VSS (13.4 mV at `u_bank_3`), each bank at its own run's 49.15 mW, 489.0 mW in all (estimate, the banks' power rests on the SRAMs' estimated power) | runs/038, runs/044 whole run |
| Size | 1.5 x 34,000 top cells | not met: 75,588 top cells by the sign-off command's count (bank 9,701) | sign-off whole run, runs/044 |
| Mutants caught | at least 26 of 30 | bank 26 (runs/038); top 30 of 30 and control 20 of 20 in the whole run of runs/044, and gatesim passes on the synthesized and final netlists | runs/038, runs/044 |
| Manufacturability rule report | clean on every routed database | bank clean on run 038 (5,235 padded instances); top clean on run 043: 47,994 instances with five or more non-supply pins, each with a free site each side, 0 shapes on 3,131 reserved M7 tracks, 0 clock segments off M6 and M7 | `make rules`, runs/038, runs/043 |
| Scan | every chain shifts a pattern through | 36 chains of the top and banks, 0 bits wrong | `make scan-sim-top`, runs/043 |

## Known limitations

The open sign-off items stand in `signoff/pending`. The bench and flow have
these known gaps besides:

- The link-credit phases of `test=collision` put chain tails in one bank
  by a pattern made for eight banks. At six and seven banks
  `link_credit_turns` passes without reaching its case (its longest runs of
  `inN_ready` low are 0 cycles, against 15 at eight banks).
  `held_link_writes` and `link_writes_beyond_credit` use the same pattern
  and were not examined at those counts.
- Phase `resume_after_trim` of `test=alternate` cannot show in the port's
  order that a queue taking the port after a trimmed header restarts its
  deficit from zero, and its case of a queue resuming through rounds starts
  from a deficit of zero, not from one a round below.
- Collision slots on random traffic change with the bank count. In the
  504-cycle window of `test=collision` at seed 1 they were 52.01 Gb/s at
  eight banks, 46.32 at seven and 76.39 at six, and sent cells plus
  collision slots came to 819.20, 820.01 and 819.20 Gb/s.
- The flow's own slew report reads higher than the sign-off command's, so
  the eco stage chooses the pins it buffers from the flow's extraction.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the four unit benches (`make unit`), every slice test at six and
seven banks (`make bench-banks`), the function checks of both
levels (`signoff run ... --only lock,design,bench,coverage,mutants`), then
synthesis and layout of the bank through global placement, the equivalence
proof of that netlist, the floorplan checks, and the early sign-off of both
levels. It took 11 minutes on commit bb5bb03 in a clean clone with an empty
HOME, beside a layout run at eight threads. Other targets:

| Target | What it builds or runs |
|---|---|
| `make final-bank views-bank` | the bank from RTL to a routed, filled database, GDS, SPEF and LEF/Liberty views |
| `make place-top`, `make route-top`, `make eco-top`, `make final-top` | the top through placement, routing, the routed ECO (clock trunk layers and timing), or fill, GDS and SPEF, on the bank's views |
| `make power-sources` | rewrites `signoff/tm_slice_power.toml`, the top's bump feed points, from the floorplan |
| `make bench-banks` | every test of the slice bench with six and seven banks (the sign-off command runs it with eight) |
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
