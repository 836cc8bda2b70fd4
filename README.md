# Lunette-DSK

Lunette-DSK is the 400G FlexO lane deskew and alignment-lock engine of a
coherent DSP. It takes eight 64-bit lanes from the demapper on `line_clk`
(1.125 GHz), finds the alignment marker in each lane, aligns every lane to it,
absorbs up to 96 words of skew in one two-clock 128x64 SRAM FIFO per lane, and
delivers the lanes in logical order as one 512-bit word per `host_clk` cycle
(1.0 GHz) to the FlexO deframer. It is one flat block, `lunette_dsk`, in
ASAP7, with a register ring node on `ring_clk` and one clock controller per
fast domain for scan test.

![Routed layout](doc/images/lunette_dsk_routed.png)

The picture shows the routed block of runs full-4 and release-1 (lane bands
west, SRAM rows north and south with the FIFO logic and deskew controller between them,
crossbar east), drawn by the flow's routed picture stage and reduced to 16
colours by `make readme-picture`.

## Targets and results

The table gives each target of the specification against its measured figure
and the run that gave it. The installed `signoff` command is the tool that
signs the block off. Run release-1 is `make signoff SIGNOFF_FLAGS=--release`
on a clean checkout of commit 8aaa348 with an empty build folder. It ended in
`SIGNOFF PASS lunette_dsk: 31 passed; not applicable: frozen, antenna,
levels`, and every own check of `make signoff` passed. Its figures equal
those of `runs/signoff.csv` and of run full-4 (`make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit 178fabc), which the
integration notes name. `signoff/pending` is empty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode, SS, 5% OCV, specification's uncertainty | 0 ps or better | +31.0 ps worst | release-1, 8aaa348 |
| Hold, every mode, SS and FF | 0 ps (6 ps kept for the top) | +12.9 ps worst | release-1, 8aaa348 |
| Port budgets, slew, capacitance, clock checks | the specification's | met | release-1, 8aaa348 |
| Insertion delay, line_clk and host_clk, SS | 350 ps at most | 265.0 ps and 274.5 ps | release-1, 8aaa348 |
| Skew, line_clk and host_clk, SS | 80 ps at most | 38.5 ps and 38.0 ps | release-1, 8aaa348 |
| SLVT share | 25% at most | 6.21% | release-1, 8aaa348 |
| Outline | die 177.768 x 112.050 um | 177.768 x 112.050 um (19,919 um2) | release-1, 8aaa348 |
| Placed instances | about 50,000 | 50,489 synthesized, 57,028 routed (taps and fill aside) | release-1, 8aaa348 |
| Throughput | 478.7 Gb/s at least | 503.9 Gb/s | release-1, 8aaa348 |
| Latency, most-delayed lane to east output | 14 host cycles at most | 11 host cycles | release-1, 8aaa348 |
| Static IR drop per rail | 2.5% (block share 1.0%) | 0.58% | release-1, 8aaa348 |
| Power, line-rate workload | estimate | 129.6 mW | release-1, 8aaa348 |
| Routing, DRC and LVS | no marker, stock classes only | clean | release-1, 8aaa348 |
| Equivalence, RTL match, crossings, gate simulation | pass | pass | release-1, 8aaa348 |
| Line and branch coverage | 90% each | 99.4% and 98.2% | release-1, 8aaa348 |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 by the design's own bench (19 of 20 with the skew runs, full-4) | release-1, 8aaa348 |
| Planted faults | each caught | 5 of 5 | release-1, 8aaa348 |
| FIFO clear proof | pass | pass at ratio cap 2 (caps 3 and 5 pass and 6 fails in runs clear-proof-2, -3 and -5, 4450d0c) | release-1, 8aaa348 |
| Timing views against flat timing | 1 ps optimistic at most | 0.41 ps at SS, 0.22 ps at FF | release-1, 8aaa348 |
| Stand-alone SDC against the block constraints | 1 ps at most | 0.57 ps | release-1, 8aaa348 |
| Scan shift through every chain | 16 chains | 16 pass | release-1, 8aaa348 |
| Clock controllers at gate level, routed netlist at SS and FF | 2 pulses, no glitch | 48 captures, 2 pulses each, no glitch | release-1, 8aaa348 |

The block is one level, so flat timing across a hierarchy does not apply.
The integration notes (`doc/integration.rst`) carry the pins, port budgets,
clock arrivals, supply, test protocol and hand-off views of run full-4, whose
layout release-1 rebuilt unchanged.

## What is closed and what is open

Closed: the specification, interface document, integration notes and review
record; the reference model; the RTL of release 1.0, frozen at commit 291a9bf;
the self-checking testbench with runs beyond each skew bound; the proof of
the release 1.0 FIFO clear handshake up to a clock ratio of 5 to 1, with five
planted faults that each fail it; the constraints of the three modes and a
flow constraint set that times exactly what they time; the flow from
synthesis to GDS with the power grid and the top's feed model, a repair stage
on the routed block, and the hand-off views (`make handoff`: GDS, LEF,
Liberty at SS and FF, netlists, SPEF, stand-alone SDC of each mode and
corner), with the timing views checked against flat timing and the SDC
checked against the block's own constraints (W4).

Open in release 1.0: the clear handshake fails its proof at a clock ratio of
6 to 1 or more (`make clear-proof-free-ratio` fails, and the bench of the
clear, `make clear-case-release-1.0`, fails on the frozen RTL; both stay as
listed misses), so the integration notes bound the ratio at the top; a
shorter hold or settle in the clear is not caught by its proof (runs
clear-proof-6 to -9). The worst setup path (lane 5, lock group select into
the correlator's adder, 794 ps of logic) starts at a register clocked 36 ps
after its capture register on the same tree, less 20 ps of reconvergence
credit; it meets the limit, and no change was made for it. Three mutants
survive the design's own bench: `u_arm.stop` stuck at 0 in the start term,
the deskew restart hold stuck at 0 and `found` inverted in the lane 0 bad
count. The skew runs of the second bench catch the second; the third is
proved equivalent at the lock tracker's ports (`make lock-mutant-proof`); the
first is proved not equivalent at the arm's ports but confined to the arm
for 130 cycles (`make arm-mutant-confined`, `runs/2026-12-24-mutant-11.rst`),
and no test within release 1.0's clocking reaches it. The release 1.1 bench
kills it with a run that stops `host_clk` during a clear (`clear_stall`). In
release 1.1, mutant 101 of its draw (no reset of the clear's line pending
flag) is killed by the run `reset_full`, which resets the host side with its
clock stopped and a FIFO full (`runs/2026-12-24-clear-1.1.rst`, section 6). The release bars hold by the design's
own bench alone (29 of 30 and 18 of 20).

Open in release 1.1 (section below): the release run of both
configurations (`make signoff SIGNOFF_FLAGS=--release` on a clean checkout)
has not been made, so there is no release 1.1 yet.

## Release

Release 1.0 is commit 8aaa348. It rests on the whole run release-1, `make
signoff SIGNOFF_FLAGS=--release` on a clean checkout of that commit with an
empty build folder, whose verdict line is

    SIGNOFF PASS lunette_dsk: 31 passed; not applicable: frozen, antenna, levels

and whose own checks all passed. The record check found its 19 main figures
equal to `runs/signoff.csv`, and `make handoff` built every view in that run:
GDS, netlists with and without physical-only cells, LEF, Liberty at SS and FF,
SPEF of each corner and the stand-alone SDC of each mode and corner. Nothing
is left in `signoff/pending`. At the release bars coverage and mutants count
the design's own bench alone (lines 99.4%, branches 98.2%, mutants 29 of 30
and 18 of 20). What the sign-off's checks leave out, such as DRC on 44 of the
die's 216 windows and the SRAMs as black boxes, is listed in the release run
record (`runs/2026-12-24-release-1.rst`). The open items above stand in the
release.

Run rerun-1 repeated `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of commit bc497ed, which changes only documents and run records
after 8aaa348, on a newly set-up machine with version 1.6d of the sign-off
command. It also ended in `SIGNOFF PASS lunette_dsk: 31 passed; not
applicable: frozen, antenna, levels`, every own check passed, and its 19 main
figures equal `runs/signoff.csv` (`runs/2026-12-24-rerun-1.rst`). On its
layout, 24 further DRC draws of the sign-off (seeds 1 to 24) passed, and
with the default draw they checked 198 of the die's 216 windows; 18 windows
were in no draw.

### Release 1.1 (not made)

Release 1.1 replaces the FIFO clear handshake by a functional ECO on the
release 1.0 layout (`eco/eco1.patch`, applied by make to a copy in
`build/eco1/src`; specification section 3.6; integration notes section 10).
The reason is the failing free-ratio proof of release 1.0 and its
counterexample replayed by the bench of the clear
(`runs/2026-12-24-clear-1.1.rst`). Every property of the new clear, its
handshake and its pointers, passes with the clock ratio free in both
directions and each crossing bit free to arrive late (`make
eco1-clear-proof`, run clear-1.1-pointers: two handshake tasks by PDR and 31
pointer tasks by one-step induction, 2 min 52 s in all). Eight deliberate
faults each fail the handshake tasks, and writes that ignore the full flag
fail the pointer tasks (`make eco1-clear-pointer-fault`). Release 1.1
therefore drops the 5 to 1 bound, and either clock may stop while the other
runs (integration notes, section 10). The ECO stage (`make eco1-layout`, `runs/2026-12-24-eco1.rst`) added 74
cells and removed 78, rerouted 155 nets and moved or resized no cell; setup
and hold stay at +22.0 ps and +13.5 ps in the stage's own reports, and the
LEF's 1186 pins equal those of release 1.0. `make signoff` rebuilds and signs
off release 1.0 and then the ECO (`signoff/lunette_dsk_eco1.toml`), and
release 1.0 alone stays buildable with `make layout handoff`.

The whole run eco1-full-2 of the ECO configuration (`signoff run
signoff/lunette_dsk_eco1.toml --record`, on the working tree of commit
66a2075) ended in `SIGNOFF FAIL lunette_dsk_eco1 (not signed off): 30
passed; failed: faults`, and wrote the ECO's rows of `runs/signoff.csv`.
Setup (+31.0 ps), hold (+12.9 ps), drop (0.58%) and power (129.6 mW) equal
release-1's. The faults failed only because two fault entries named a
property other than the one the proof reported first; each entry now proves
the property it names, and `--only faults` then passed 8 of 8. Further DRC
draws checked all 44 windows that the ECO touched; the 18 windows that no
draw of release 1.0 checked stayed unchecked (`runs/2026-12-24-eco1.rst`).

Since eco1-full-2, the view check times recovery and removal against every
clock and passes on the release 1.1 views (`make eco1-views-check`, 4588
arcs at each corner, `runs/2026-12-24-views-1.1.rst`), and the ECO's bench
has runs that stop `host_clk` during a clear (`clear_stall`) and reset the
host side with its clock stopped (`reset_full`).

Run record-1.1, `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of
commit f983a48 with an empty build folder (131 minutes), ended in `SIGNOFF
PASS lunette_dsk: 30 passed` and `SIGNOFF PASS lunette_dsk_eco1: 31 passed;
not applicable: antenna, levels, record`, with frozen applicable and passing
and every own check passing. It wrote `runs/signoff.csv` unchanged, and the
rebuilt release 1.0 DEF kept its recorded checksum
(`runs/2026-12-24-record-1.1.rst`). Commit a8bdda9 added only the bench run
`reset_full` after it, on which no recorded figure depends. Release 1.1 is
made once `make signoff SIGNOFF_FLAGS=--release` passes on a clean checkout.

## Building and testing

The test command is

    make ci

which runs the model tests, the document check, the sign-off's `lock`,
`design` and `bench` checks on release 1.0 and those and `coverage` and
`mutants` on the ECO's patched copy, the flow through global placement with
its gate and floorplan check, the sign-off's early constraint check on the
placed DEF, the equivalence proof of the placed netlist against the RTL, the
feed point and pin table checks, the proof of the surviving lock tracker
mutant, the confinement proof of the arm mutant, and the ECO's handshake
proof and bench of the clear. `.ci/run` installs what it needs and calls it. `make signoff` rebuilds
the block from a clean checkout to GDS and runs the whole sign-off and the
project's own checks; it needs most of the machine's memory and takes over an
hour.

The project needs the installed `signoff` command, which is its sign-off, and
the team's synthesis, layout, simulation and equivalence tools, whose
versions and roles are listed in [tools/README.rst](tools/README.rst). Make
`build/` a link to a cache folder before the first build; `make` rebuilds
every result from the committed files, and a stage reruns only when the
content of its inputs changes.

| Folder | Contents |
|---|---|
| `rtl/`, `macros/` | RTL, one module per file, and the SRAM model |
| `eco/` | release 1.1 ECO: source patch, fault patches, make rules |
| `tb/`, `tests/` | testbench, gate-level benches, model tests and cases |
| `model/` | reference model and case generator |
| `constraints/` | SDC of each mode and of the flow |
| `flow/`, `Makefile` | layout scripts and stages |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, limits and pending list |
| `doc/` | specification, interface, integration notes, review record |
| `runs/` | run table and run records |
