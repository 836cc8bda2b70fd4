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

The picture shows the routed block of release 2.2 (lane bands west, SRAM
rows north and south with the FIFO logic and deskew controller between them,
crossbar east), drawn by the flow's routed picture stage of run release-2.2
and reduced to 16 colours as `make readme-picture` does. The floorplan is
that of release 1.0, whose picture is `doc/images/lunette_dsk_1.0_routed.png`;
release 2.0's is `doc/images/lunette_dsk_2.0_routed.png` and release 2.1's
`doc/images/lunette_dsk_2.1_routed.png`. Releases 1.1 and 1.2 were
functional ECOs on that layout; their pictures are in their sections below.

## Targets and results

The table gives each target of the specification against its measured figure
in the release run of each release. The installed `signoff` command is the
tool that signs the block off. Run release-1 is `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of commit 8aaa348 with an empty
build folder. It ended in `SIGNOFF PASS lunette_dsk: 31 passed; not
applicable: frozen, antenna, levels`, and every own check of `make signoff`
passed. Its figures equal those of `runs/signoff.csv` and of run full-4
(`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit
178fabc), which the integration notes name. Run release-1.1 is the same
command on a clean checkout of commit 1a6e98f with an empty build folder. It
rebuilt and signed off release 1.0 again with the same verdict and figures,
then the ECO configuration, which ended in `SIGNOFF PASS lunette_dsk_eco1: 32
passed; not applicable: antenna, levels`, and every own check of both
configurations passed (`runs/2026-12-25-release-1.1.rst`). Run
release-1.2 is the same command on a clean checkout of commit 8b020db with
an empty build folder. It rebuilt releases 1.0 and 1.1, checked their DEFs
against their checksums, and signed off release 1.2, which ended in
`SIGNOFF PASS lunette_dsk_eco2: 32 passed; not applicable: antenna, levels`;
every own check of release 1.2 passed (`runs/2026-12-25-release-1.2.rst`).
Run release-2.0 is the same command on a clean checkout of commit ae1d75c
with an empty build folder, on the main design of release 2.0 (section
below). It ended in `SIGNOFF PASS lunette_dsk: 31 passed; not applicable:
frozen, antenna, levels`, and every own check passed
(`runs/2026-12-25-release-2.0.rst`). Run record-2.1 was the first sign-off of
release 2.1, the repair of four faults of release 2.0 (section below), on the
build folder of main at commit 56e7206; it failed the clocks check on the port
skew of `line_clk` at SS (48.6 ps against 44.4 ps), so release 2.1 was not
signed off then (`runs/2026-12-26-record-2.1.rst`). Run record-2.1b is
`make layout handoff` on a clean checkout of commit 60a5d3d with an empty
build folder, then `signoff run signoff/lunette_dsk.toml -j 4 --record` with
the own checks of `make signoff` beside it. It ended in `SIGNOFF PASS
lunette_dsk: 30 passed; not applicable: frozen, antenna, levels, record`, and
every own check passed except the SDC check, which the stand-alone SDC of
commit 0ff49a1 passes on the same layout
(`runs/2026-12-26-record-2.1b.rst`). Run release-2.1 is the same build on a
clean checkout of commit 29a239b, which carries those figures, then
`signoff run signoff/lunette_dsk.toml -j 4 --release` with every own check
beside it. It ended in `SIGNOFF PASS lunette_dsk: 31 passed; not applicable:
frozen, antenna, levels`, and every own check passed
(`runs/2026-12-26-release-2.1.rst`). Run record-2.2 is `make layout handoff`
on a clean checkout of commit fbacc75, release 2.2 (section below), with an
empty build folder, then `signoff run signoff/lunette_dsk.toml -j 4
--record` with the own checks of `make signoff` and the skew sweep beside it.
It ended in `SIGNOFF PASS lunette_dsk: 30 passed; not applicable: frozen,
antenna, levels, record`, and every own check passed except the SDC check,
which the stand-alone SDC of commit 450cac3 passes on the same layout
(`runs/2026-12-26-record-2.2.rst`). Run release-2.2 is the same build on a
clean checkout of commit 5c28bc9, whose placement holds the lane clock gates
inside their bands, then `signoff run signoff/lunette_dsk.toml -j 4
--release` with every own check beside it. It ended in `SIGNOFF PASS
lunette_dsk: 31 passed; not applicable: frozen, antenna, levels`, its record
check found its 20 figures within 2% of record-2.2's, and every own check
passed (`runs/2026-12-26-release-2.2.rst`). `signoff/pending` is empty.

| Target | Limit | Release 1.0: run release-1, commit 8aaa348 | Release 1.1: run release-1.1, commit 1a6e98f | Release 1.2: run release-1.2, commit 8b020db | Release 2.0: run release-2.0, commit ae1d75c | Release 2.1: run release-2.1, commit 29a239b | Release 2.2: run release-2.2, commit 5c28bc9 |
|---|---|---|---|---|---|---|---|
| Setup, every mode, SS, 5% OCV, specification's uncertainty | 0 ps or better | +31.0 ps worst | +31.0 ps worst | +26.0 ps worst | +25.7 ps worst | +26.1 ps worst | +29.0 ps worst |
| Hold, every mode, SS and FF | 0 ps (6 ps kept for the top) | +12.9 ps worst | +12.9 ps worst | +12.8 ps worst | +13.5 ps worst | +14.1 ps worst | +12.2 ps worst |
| Port budgets, slew, capacitance, clock checks | the specification's | met | met | met | met | met (port skew of line_clk at SS 34.3 ps, limit 44.4 ps) | met (port skew of line_clk at SS 14.9 ps, limit 44.4 ps) |
| Insertion delay, line_clk and host_clk, SS | 350 ps at most | 265.0 ps and 274.5 ps | 265.0 ps and 274.5 ps | 265.0 ps and 274.6 ps | 296.5 ps and 273.1 ps, through the gates | 293.8 ps and 267.6 ps, through the gates | 278.1 ps and 269.9 ps, through the gates |
| Skew, line_clk and host_clk, SS | 80 ps at most | 38.5 ps and 38.0 ps | 38.5 ps and 39.4 ps | 38.5 ps and 39.4 ps | 71.6 ps and 36.6 ps, over gated and ungated sinks | 63.0 ps and 31.5 ps, over gated and ungated sinks | 42.3 ps and 34.7 ps, over gated and ungated sinks |
| SLVT share | 25% at most | 6.21% | 6.21% | 6.24% | 7.48% | 8.50% | 7.98% |
| Outline | die 177.768 x 112.050 um | 177.768 x 112.050 um (19,919 um2) | 177.768 x 112.050 um (19,919 um2) | 177.768 x 112.050 um (19,919 um2) | 177.768 x 112.050 um (19,919 um2) | 177.768 x 112.050 um (19,919 um2) | 177.768 x 112.050 um (19,919 um2) |
| Placed instances | about 50,000 | 50,489 synthesized, 57,028 routed (taps and fill aside) | 50,359 synthesized, 57,024 routed (taps and fill aside) | 50,394 synthesized, 57,069 routed (taps and fill aside) | 49,779 synthesized, 58,579 routed (taps and fill aside) | 49,946 synthesized, 59,195 routed (taps and fill aside) | 49,941 synthesized, 58,669 routed (taps and fill aside) |
| Throughput | 478.7 Gb/s at least | 503.9 Gb/s | 503.9 Gb/s | 503.9 Gb/s | 503.9 Gb/s | 503.9 Gb/s | 503.9 Gb/s |
| Latency, most-delayed lane to east output | 14 host cycles at most | 11 host cycles | 11 host cycles | 11 host cycles | 11 host cycles | 11 host cycles | 11 host cycles |
| Static IR drop per rail | 2.5% (block share 1.0%) | 0.58% | 0.58% | 0.58% | 0.42% | 0.42% | 0.45% |
| Power, line-rate workload | estimate | 129.6 mW | 129.6 mW | 129.6 mW | 115.0 mW | 115.0 mW | 115.1 mW |
| Logic power (`power_mw` less `macro_power_mw`), line-rate workload | 24.0 mW at most in release 2.0 (70% of release 1.2's 34.3 mW) | | | 34.3 mW (run power-1.2) | 19.6 mW | 19.6 mW | 19.8 mW |
| Mean late clock arrival at the port registers, SS, func and capture | within 10 ps of release 1.2's | | | 233.1 ps line inputs, 241.6 ps host outputs | 233.0 ps and 244.6 ps | 237.1 ps and 243.6 ps | 238.7 ps and 242.1 ps |
| Routing, DRC and LVS | no marker, stock classes only | clean | clean | clean | clean | clean | clean |
| Equivalence, RTL match, crossings, gate simulation | pass | pass | pass | pass | pass (own equivalence through the clock gates too) | pass (own equivalence through the clock gates too) | pass (own equivalence through the clock gates too) |
| Line and branch coverage | 90% each | 99.4% and 98.2% | 100.0% and 98.9% | 100.0% and 98.9% | 99.7% and 98.6% | 99.7% and 98.6% (100.0% and 99.3% with the extra benches, record-2.1b) | 99.7% and 98.6% (100.0% and 99.3% with the extra benches, record-2.2) |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | 29 of 30 and 18 of 20 by the design's own bench (19 of 20 with the skew runs, full-4) | 29 of 30 and 17 of 20 by the design's own bench (30 of 30 and 19 of 20 with the second bench, `--only` run after a8bdda9) | 29 of 30 and 17 of 20 by the design's own bench (30 of 30 and 19 of 20 with the second bench, record-1.2) | 29 of 30 and 15 of 20 by the design's own bench (30 of 30 and 17 of 20 with the second bench, record-2.0; survivors 92, 107 and 108 proved equal) | 28 of 30 and 16 of 20 by the design's own bench (30 of 30 and 17 of 20 with the extra benches, record-2.1b; survivors 92, 106 and 108 proved equal) | 28 of 30 and 16 of 20 by the design's own bench (30 of 30 and 17 of 20 with the extra benches, record-2.2; survivors 92, 106 and 108 proved equal) |
| Planted faults | each caught | 5 of 5 | 8 of 8 | 8 of 8 | 8 of 8 | 10 of 10 | 10 of 10 |
| FIFO clear proof | pass | pass at ratio cap 2 (caps 3 and 5 pass and 6 fails in runs clear-proof-2, -3 and -5, 4450d0c) | pass with the ratio free, 33 tasks | pass with the ratio free and `test_mode` at 0, 33 tasks | pass with the ratio free and `test_mode` at 0, 33 tasks | pass with the ratio free and `test_mode` at 0, 41 tasks | pass with the ratio free and `test_mode` at 0, 41 tasks |
| Timing views against flat timing | 1 ps optimistic at most | 0.41 ps at SS, 0.22 ps at FF | 0.41 ps at SS, 0.22 ps at FF | 0.41 ps at SS, 0.18 ps at FF | 0.62 ps at SS, 0.24 ps at FF | 0.71 ps at SS, 0.34 ps at FF | 0.62 ps at SS, 0.28 ps at FF |
| Stand-alone SDC against the block constraints | 1 ps at most | 0.57 ps | 0.59 ps | 0.47 ps | 0.92 ps | 0.81 ps | 0.05 ps |
| Scan shift through every chain | 16 chains | 16 pass | 16 pass | 16 pass | 16 pass | 16 pass | 16 pass |
| Clock controllers at gate level, routed netlist at SS and FF | 2 pulses, no glitch | 48 captures, 2 pulses each, no glitch | 48 captures, 2 pulses each, no glitch | 48 captures, 2 pulses each, no glitch | 48 captures, 2 pulses each, no glitch | 48 captures, 2 pulses each, no glitch | 48 captures, 2 pulses each, no glitch |
| Scan capture, routed netlist, 64 patterns | no unknown but the SRAM shadow | pass, shadow 1,024 (capture-1.0) | fails all 32 resets-high patterns (capture-1.1) | pass, shadow 1,024 | pass, shadow 1,024, gates given their enable (fails as it must with the gates unknown) | pass, shadow 1,024, gates given their enable (fails as it must with the gates unknown) | pass, shadow 1,024, gates given their enable (fails as it must with the gates unknown) |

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
checked against the block's own constraints (W4). Release 1.1 (section
below): the FIFO clear proved with the clock ratio free, as a functional ECO
on the release 1.0 layout with its own sign-off configuration, views and
release run. Release 1.2 (section below): the scan capture simulation with
its runs on all three releases, the ECO that puts the clear's registers on
the chains, its sign-off configuration, constraints, views and own checks,
the proofs that it equals release 1.1 in the functional mode, and its record
and release runs (record-1.2, release-1.2). Release 2.0 (section below): the
release 1.2 sources as the main sources, built by the main flow from
synthesis (layout 2.0-base), the power analysis of release 1.2 by class and
unit, the correlator evaluation rule and clock gates with their
specification, bench and proofs, the flow with inferred clock gates, the port
registers' clock branches, the own checks through the gates, its views and
its record run. Release 2.1 (section below): the repair of four faults of
release 2.0 (a read slot freed before the SRAM read, a window across a line
reset, a reset that reached the other clock's logic between its edges, and a
shorter marker period that stopped lock supervision), each with a bench run
or check that fails on release 2.0, the clear's proof with its new reset
structure and with every synchronizer's input taken from the RTL, two faults
of the FIFO pointers, the run that catches mutant 13, the reference model of
the repaired tracker and front end, the skew sweep, a new layout with its
port branches sized against the extracted wires, its views, its record run
record-2.1b and its release run release-2.1, which signs it off; and the document
corrections filed beside it (interface sections 2.3, 5.3, 6, 7, 8 and 9,
specification sections 2.3, 3.6, 3.12, 10 and 11, integration notes sections
4 and 7). Release 2.2 (section below): the arm that waits for the host
configuration after a host reset, the events bench run that fails on release
2.1, the reference model's arm, the stand-alone SDC written per mode and
corner, the placement stage that holds the lane clock gates inside their
bands, a new layout with its views, its record run record-2.2 and its
release run release-2.2, which signs it off.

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
kills it with a run that stops `host_clk` during a clear (`clear_stall`).
The release bars hold by the design's own bench alone (29 of 30 and 18 of
20).

Open in release 1.1: at the release bars, which count the design's own
bench alone, mutants 11 and 101 survive in the ECO configuration beside 90
and 102 (29 of 30 and 17 of 20, above the bars); only the runs
`clear_stall` and `reset_full` of its second bench kill them. `reset_full`
resets the host side with its clock stopped and a FIFO full
(`runs/2026-12-24-clear-1.1.rst`, section 6). It rests on one line cycle and fails on its own if the release misses its
planned time by more than 10 ps, and a write in that cycle into a FIFO that
is not full is erased by the clear and checked by no run. 18 of the die's
216 DRC windows were in none of the 28 draws on either layout, and no own
DRC of them was run (`runs/2026-12-24-eco1.rst`, section 5). Five of them hold
ECO cells or rerouted wires of release 1.1, so 39 of its 44 ECO windows were
checked, not all 44 as its records first said (`runs/2026-12-25-drc-window-map.rst`). In the same 44
windows of the default draw, the ECO layout shows two stock rule classes
that release 1.0's does not, V1.S.4 (32 markers) and LIG.SDT.S.8 (16). They
lie inside the 16 new `DFFASRHQNx1` flops and touch only the shapes of that
kit cell's own layout (`flow/drc_marker_cells.py`); the sign-off does not
judge them, and the cell alone was not run through the deck. The worst setup slack, +31.0 ps,
equals that of release 1.0; its path was not read again in 1.1.

Open in release 1.2: the clear's registers
keep the asynchronous assertion of their reset, a departure from the
requirements, which make every reset synchronous because the scan flops have
no reset pin; it is kept because the handshake of release 1.0 and the two
changes of its proof record failed the free-ratio proof with synchronous
resets (review table, W5). Synthesis mapped each test-mode bypass with a
redundant term, so the reset ports keep a structural path past the
synchronizers in `func` (+29.9 ps of setup); the two crossing entries for it
are of the scheme that the sign-off takes on its reason alone. The run
`clear_write` cannot tell a word that the clear erased from one never
written, because both look the same at the ports; only `reset_full`, with a
FIFO full, shows an erase, and its window bounds (offsets 7 and 28 from the
release) are derived from the handshake, not stated in the specification.
The scan capture simulation runs with zero delay, and its SRAM model is not
a strict black box. The 1,024 registers of the SRAMs' shadow are not tested
by the chains (integration notes, section 7). On the release 1.2 layout,
the default draw of run record-1.2 and 16 seeded DRC draws passed and
together took every one of the 30 windows that hold an ECO cell or a
rerouted net; seven of the draws were chosen by their windows, after 40
others were stopped before their decks ran (ECO 1.2 record, section 6). 26
of the die's 216 windows are in none of the draws on that layout. At the
release bars mutants 11, 90, 101 and 102 survive the design's own bench, as
in release 1.1.

Open in release 2.0: the items of release 1.2 above stand, except the
redundant term of the reset bypass, which the inverter and AO22 of release 2.0
remove with their two crossing entries. At the release bars mutants 12, 91,
92, 106, 107 and 108 survive the design's own bench (the draw's numbers of
release 1.2's 11, 90 and 101 are now 12, 91 and 106, and the second bench
kills those three as before). Mutants 92, 107 and 108 survive every bench
and are proved equal at the ports of the lock tracker or of one lane; the proof of mutant 2 assumes that the tracker names only groups 0 to
5, which is argued and not proved. The equivalence proofs replace each clock
multiplexer by a buffer of its functional input in both netlists under
`test_mode` at 0, because the equivalence tool takes a clock gate as an
enable only behind buffers, inverters and gates; the multiplexers' test paths
rest on the clock controller simulations. The fault of the scan capture check
with the gates unknown names only the registers that the bench prints, and
traces a gate's registers through buffer and inverter cells alone. The port
registers' branches make them the earliest line sinks, so line skew is
71.6 ps of the 80 ps allowed. The front ends' load enables saved 0.07 mW,
because their words move in 83% of line cycles. The DRC check of the record
and release runs drew its default windows only on the release 2.0 layout.

Open in release 2.1: the items of release 2.0 above stand, except that only the four catch flops of the FIFO clear keep an asynchronous reset (review table, W5), the test-mode bypass is gone and the line skew is 62.4 ps of the 80 ps allowed. At the release bars mutants 12, 13, 91, 92, 106 and 108 survive the design's own bench; the extra benches catch 12, 13 and 91, and 92, 106 and 108 are proved equal. The reset ports into the second catch flop of each half are crossing entries of the scheme that the sign-off takes on its reason alone, because that flop holds itself and the other half reads it. The run `reset_partner` catches mutant 13 at 2 of its 24 stop points only, and no run stops `host_clk` around a line reset in the same way, so that a reset of one side alone counts no restart while the other clock is stopped rests on that run and on reasoning, not on a proof. `line_frees_after_read` and `no_overwrite` still pass on both faults that publish a pointer early, because the chain lemmas assumed at the first step exclude the states that the early pointer reaches; `published_after_read` and `published_after_write` fail on them, and bounded runs from power-up on the faults, which are not among the project's checks, showed `host_view_behind` failing too. The five properties that tie the handshake's synchronizers to their registers check the wiring, not the behaviour. Continuous integration runs only the pointer tasks of the clear's proof. The reference model takes a candidate's period at the lane word's window rather than at that word's verdict three cycles later, so a period load inside those cycles is not modelled exactly. The skew sweep (`make skew-sweep`, 65 runs) holds the row boundaries of specification section 11.1 at 100/101, 127/128 and 128/129, but saw the first overflow at 121 words, where the section's bound allows one from 118, and it cannot tell an overflow at every arm from one at some arm (122/123), because `SNAP_OVERFLOW` holds until a line reset and the locked bench reads it once. The evaluate mutant proof took 20 minutes with a job for each task. `.ci/run` passed in 13 min 27 s alone on a clean clone of a7da99d with an empty home folder (26 min 7 s for f30ecf6), with the sign-off's function checks beside the rest; their mutants check (802 s) is most of it.

Open in release 2.2: the items of release 2.1 above stand, with the same surviving mutants (12, 13, 91, 92, 106 and 108 by the design's own bench; the draw took no mutant in the arm's new term). The block's constraints count each port budget from the register nearest the clock's mean arrival, which the sign-off's procedure picks while they are read; on the layout of run record-2.2 three sessions took `line_clk` registers 266.1, 266.8 and 267.2 ps late at SS, so a top that times the block with its own constraints in another timer can see the port budgets move by about 1 ps (integration notes, section 8.2). The stand-alone SDC is therefore written in the session of the own SDC check, and record-2.2's own SDC check, run with the earlier writer, failed at 1.08 ps. The run `late_load` holds the line idle from its stop until the host configuration is loaded, and no run keeps the line sending through a ring reset with a host reset inside it (the run `line_load` below sends through one with a line reset inside it); the events bench runs at RTL only. `runs/signoff.csv` holds the figures of record-2.2, whose layout predates the gate hold of commit 5c28bc9; those of release-2.2 lie within the sign-off's 2% of them and are not recorded. The release layout's DRC windows show a stock rule class that record-2.2's do not, LIG.LISD.S.7 (98 markers), all on shapes of the kit's `TIEHIx1_ASAP7_75t_L`; the sign-off does not judge it, and the cell alone was not run through the deck. The evaluate mutant proof took 17 to 25 minutes with a job for each task.

After release 2.2, tests only (commits 9d5c71f to 07add75; no change to the RTL, constraints or layout, so release 2.2's figures and sign-off stand): the events bench's run `line_load` holds the ring in reset across a line reset. With every lane locked at the reset configuration it holds `ring_rst_n` low for 1,200 ring cycles with a line reset inside it while the line keeps sending, and requires `host_lock` and `host_valid` to stay 0 from eight host cycles after the line reset to the end of the ring reset, because the lanes do not search until the ring has delivered the line configuration (specification section 2.3), then every lane to lock within the transfer and the lock time and one start to read for two marker periods. It catches a line port whose configuration load is `config_request_sync | ~config_acknowledge` instead of `config_request_sync & ~config_acknowledge`. It passes on the design; on the fault `host_lock` of lane 6 rises 736 words (on lane 0) after the line reset's release and `host_valid` 2,286 words after it, both inside the ring reset. The fault is planted by the sign-off's faults check (`tests/faults/ring_line_load_without_request.patch`, with `make events-run EVENTS_TEST=line_load`), and run line-load-faults (`signoff run --only faults` on the working tree of commit 07add75) passed 11 of 11 faults in 147 s. In run line-load-coverage-fault, with the fault planted in a clean clone of 07add75, `signoff run --only coverage` ended in `SIGNOFF FAIL` on run `line_load` (382 s), while the other 28 runs of the four benches passed on it, so the function checks of continuous integration now fail on it through that run alone. In run line-load-ci `.ci/run` passed in 680 s on a clean clone of 07add75 with an empty home folder, beside those runs, with lines 100.0% and branches 99.3% and mutants 30 of 30 and 17 of 20 with the extra benches (`runs/2026-12-27-line-load.rst`). What the run does not show of that fault: it also loads a configuration written while the block runs about six line cycles earlier than the handshake does (the ring cycle before the request rises and the request's two synchronizer stages), which no port can be checked for against the documents, since they bound a write's arrival in the line domain without fixing its cycle; it samples the ring's held registers in the ring cycle in which they change, a hazard of the clock-domain crossing that a zero-delay RTL simulation cannot show, and the sign-off's crossing check was not run on the fault; and it reloads the lanes' copies of the configuration in every cycle, which changes power and no output.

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

### Release 1.1

Release 1.1 is commit 1a6e98f. It rests on the whole run release-1.1, `make
signoff SIGNOFF_FLAGS=--release` on a clean checkout of that commit with an
empty build folder (2026-12-25, 139 minutes), whose verdict lines are

    SIGNOFF PASS lunette_dsk: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS lunette_dsk_eco1: 32 passed; not applicable: antenna, levels

In the ECO configuration the frozen check applied and passed, all 8 planted
faults of the clear were caught, and the record check found its 19 main
figures equal to `runs/signoff.csv`, which run record-1.1 (`make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of f983a48) wrote unchanged.
Every own check of both configurations passed, among them the clear's proof
with the ratio free (33 tasks), the view check (4588 arcs at each corner),
the SDC check, the bench of the clear and the pin check. The rebuilt release
1.0 DEF has the checksum that the ECO run record gives, and the ECO layout,
LEF and Liberty views equal those of run record-1.1 and `views/1.1`
(`runs/2026-12-25-release-1.1.rst`). Commits after 1a6e98f change only
documents, run records and the pictures below.

![Release 1.1: cells that the ECO added and removed](doc/images/lunette_dsk_eco1_map.png)

![Release 1.1 routed layout](doc/images/lunette_dsk_eco1_routed.png)

The map shows the cells that the ECO added (red) and the places of those it
removed (blue) over the density of the logic cells, with the SRAMs in blue;
the second picture is the routed ECO layout as the flow's routed picture
stage draws it. Both were drawn from the build folder of run release-1.1 by
`make eco1-readme-picture`.

What changed from release 1.0:

- The FIFO clear handshake (`u_fifo_clear`) is replaced by a functional ECO
  on the release 1.0 layout (`eco/eco1.patch`, applied by make to a copy in
  `build/eco1/src`; specification section 3.6; integration notes section
  10). The reason is the failing free-ratio proof of release 1.0 and its
  counterexample replayed by the bench of the clear
  (`runs/2026-12-24-clear-1.1.rst`).
- Every property of the new clear, its handshake and its pointers, passes
  with the clock ratio free in both directions and each crossing bit free to
  arrive late (`make eco1-clear-proof`: two handshake tasks by PDR and 31
  pointer tasks by one-step induction). Eight planted faults each fail the
  handshake tasks, and writes that ignore the full flag fail the pointer
  tasks (`make eco1-clear-pointer-fault`). The 5 to 1 bound of release 1.0
  is dropped, and either clock may stop while the other runs.
- The ECO stage (`make eco1-layout`, `runs/2026-12-24-eco1.rst`) added 74
  cells and removed 78, moved or resized none, and rerouted 226 nets by the
  sign-off's count (155 rerouted and 71 removed by the stage's own). Pins,
  pin order, outline, the placement of every other cell and the clock tree
  are kept (frozen check), and the LEF's 1186 pins equal those of release
  1.0.
- Against release 1.0 in run release-1.1: setup +31.0 ps (unchanged), hold
  +12.9 ps (12.856 ps against 12.892 ps), drop 0.58% (unchanged), power
  129.63 mW against 129.62 mW, `host_clk` skew at SS 39.4 ps against 38.0 ps.
- The 16 registers of the new clear have an asynchronous reset and are not
  on the scan chains (integration notes, section 10). Each of `line_rst_n`
  and `host_rst_n` has setup and hold arcs against both clocks in the views.

Run release-1.1 was `make signoff` as it stood at 1a6e98f, which signed off
release 1.0 and then the ECO (`signoff/lunette_dsk_eco1.toml`). Since release
1.2, `make signoff-1.0` and `make signoff-1.1` sign off each of them in full
with its own checks, as that run did. Release 1.0 alone stays buildable with
`make layout handoff`, whose stages take no input from `eco/`; `make
eco1-src`, then `make eco1-layout eco1-handoff`, builds release 1.1 on top
of it.

How release 1.1 came about: the whole run eco1-full-2 of the ECO
configuration (on the working tree of commit 66a2075) failed only its faults
check, because two fault entries named a property other than the one the
proof reported first; each entry now proves the property it names. The view
check was then changed to time recovery and removal against every clock
(`runs/2026-12-24-views-1.1.rst`), and the ECO's second bench gained the
runs `clear_stall` and `reset_full`, which kill mutants 11 and 101.

### Release 1.2

Release 1.2 is commit 8b020db. It rests on the whole run release-1.2, `make
signoff SIGNOFF_FLAGS=--release` on a clean checkout of that commit with an
empty build folder (2026-12-25, 70 minutes), whose verdict line is

    SIGNOFF PASS lunette_dsk_eco2: 32 passed; not applicable: antenna, levels

The frozen check applied and passed, all 8 planted faults of the clear were
caught, and the record check found the 17 figures equal to
`runs/signoff.csv`, which run record-1.2 (`make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of 1b5d64b with an empty build
folder, `runs/2026-12-25-record-1.2.rst`) wrote. The run checked the rebuilt
release 1.0 and 1.1 DEFs against their checksums, and every own check of
release 1.2 passed, among them the scan capture simulation, the scan shift
through all 16 chains, the clear's proof with `test_mode` at 0 (33 tasks),
the RTL equivalence with release 1.1, the view check, the SDC check and the
pin check. The release 1.2 DEF, LEF and Liberty views equal those of run
record-1.2 and `views/1.2` (`runs/2026-12-25-release-1.2.rst`). Commits
after 8b020db change only documents and run records.

Release 1.2 puts the 16 registers of the FIFO clear back on the scan chains
by a second functional ECO, on the release 1.1 layout (`eco/eco2.patch`,
`make eco2-layout`, `signoff/lunette_dsk_eco2.toml`; specification section
3.6; integration notes section 11). Its reason is the scan capture
simulation (`make scan-capture`), which fails on the release 1.1 routed
netlist in all 32 patterns that hold the resets high, with the clear's
registers named, and passes on release 1.0 and 1.2
(`runs/2026-12-25-scan-capture.rst`). Before the record run, run trial-1.2,
the whole sign-off command on the ECO layout of a session's build folder
(not a clean checkout), failed only the record check, for want of a record
run (`runs/2026-12-25-eco2.rst`).

![Release 1.2: cells that the ECO added and removed](doc/images/lunette_dsk_eco2_map.png)

The map shows the cells that the ECO added (red) and removed (blue), drawn
by `make eco2-readme-picture` from the layout of run trial-1.2, whose final
DEF has the checksum of release-1.2;
`doc/images/lunette_dsk_eco2_routed.png` is the routed layout.

What changes from release 1.1:

- In test mode each reset synchronizer of the clear passes the ports'
  combined reset straight to the reset pins, so a pattern sets them; a
  resets-low capture resets both halves. The tester holds both resets high
  through every shift (interface section 9).
- Each of the 16 flops gets a scan multiplexer in front of its data input
  and joins a chain of its own domain: line chain 11 holds 619 flops, the
  host chains 636, 637 and 636 (1,909 flops), and the longest chain is 637
  flops, 6.37 us of shift at 100 MHz. Every register but the 18 flops of the
  clock controllers is on a chain.
- With `test_mode` at 0 the block behaves as release 1.1: the whole-block
  equivalence of the 1.2 RTL with the 1.1 RTL (`make eco2-rtl-equivalence`,
  31,503 points), the clear's proof on the 1.2 sources (`make
  eco2-clear-proof`, 33 tasks) and the eight faults of the clear, planted in
  the 1.2 copy, each failing its property.
- The ECO stage added 57 cells and removed 12, moved or resized none, and
  rerouted 117 nets by its own count (129 by the sign-off's, which counts
  the 12 removed nets too); pins, outline, the placement of every other cell and
  the clock tree are kept (frozen check), and the LEF's 1186 pins equal those
  of release 1.0. Against release 1.1: setup +26.0 ps against +31.0 ps (a
  new path from `line_rst_n` through the bypass, section 4 of the ECO
  record), hold +12.8 ps against +12.9 ps, drop 0.58% and power 129.63 mW
  unchanged.
- The bench gains the run `clear_write`, and `reset_full` now sweeps its
  write over 41 offsets from the release, so it no longer rests on one line
  cycle. The interface document states the fate of a word that meets a
  clear (section 8).

`make signoff` builds all three databases, checks the 1.0 and 1.1 DEFs
against `eco/release_checksums.sha256`, and signs off release 1.2 with its
own checks; with an empty build folder it took 81 minutes in run record-1.2
and 70 minutes in run release-1.2. `make signoff-1.0` and `make signoff-1.1`
sign off releases 1.0 and 1.1 in full with their own checks, as runs
release-1 and release-1.1 did. Each release stays buildable on its own:
`make layout handoff` for 1.0; then `make eco1-src`, `make eco1-layout
eco1-handoff` for 1.1; then `make eco2-src`, `make eco2-layout eco2-handoff`
for 1.2.

### Release 2.0

Release 2.0 is a new implementation of the release 1.2 function that draws
less logic power, built by the main flow from synthesis on the floorplan of
release 1.0, with the release 1.2 bench locked. Each lane's lock tracker asks
its correlator to evaluate only the windows that it judges (every valid
window in SEARCH; in CANDIDATE and LOCK the predicted common word, the lane
word and the three windows after it), each correlator stage sits behind a
clock gate enabled by the evaluate bit of the stage before, the lane's
pattern copy loads in reset and at every configuration load, and synthesis
gates the registers with load enables in groups of at least 8 bits. Every
gate's test enable is on `scan_en`. The port registers, synchronizers, FIFO
clear, clock controllers, read decision, crossbar and output registers stay
on the free clock. The pins, outline, port budgets and the port registers'
clock arrivals of release 1.2 are kept, so the top takes it as a drop-in
(integration notes, section 12).

Release 2.0 is commit ae1d75c. It rests on run record-2.0, `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of 53aa272 with an empty build
folder, which ended in `SIGNOFF PASS lunette_dsk: 30 passed; not applicable:
frozen, antenna, levels, record` with every own check passing, and wrote the
figures that ae1d75c carries (`runs/2026-12-25-record-2.0.rst`), and on the
whole run release-2.0, `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of ae1d75c with an empty build folder (71 minutes), whose verdict
line is

    SIGNOFF PASS lunette_dsk: 31 passed; not applicable: frozen, antenna, levels

The record check found the run's figures equal to `runs/signoff.csv`, the
logic power goal passed at 19.63 mW, the rebuilt views equal `views/2.0`,
the rebuilt DEF equals that of run record-2.0, and every own check passed
(`runs/2026-12-25-release-2.0.rst`). At the release bars coverage and
mutants count the design's own bench alone (lines 99.7%, branches 98.6%,
mutants 29 of 30 and 15 of 20).

The power figures of the sign-off are listed below for release 1.2, for the
folded release 1.2 sources built by the main flow before any power change
(layout 2.0-base, run base-2.0) and for release 2.0, all on the locked
bench's line-rate run from 3084 to 5684 ns.

| Figure (mW) | Release 1.2 (power-1.2) | Layout 2.0-base (base-2.0) | Release 2.0 (record-2.0) |
|---|---|---|---|
| `power_mw` | 129.63 | 129.78 | 114.97 |
| `macro_power_mw` | 95.34 | 95.34 | 95.35 |
| Logic power | 34.29 | 34.44 | 19.63 |
| `sequential_power_mw` | 16.72 | 16.67 | 8.04 |
| `combinational_power_mw` | 11.73 | 11.69 | 4.40 |
| `clock_power_mw` | 5.83 | 6.07 | 7.19 |
| `internal_power_mw` | 67.52 | 67.63 | 58.75 |
| `switching_power_mw` | 13.02 | 13.07 | 7.07 |
| `leakage_power_mw` | 1.09 | 1.08 | 1.15 |

Logic power is 57% of release 1.2's, against the goal of 70%. The new layout
alone moved it by +0.15 mW, and the power changes saved 14.8 mW: 13.9 mW in
the correlators, whose gates open in 0.4% of line cycles, 0.6 mW in the ring
node, 0.5 mW in the lock trackers and 0.07 mW in the front ends, while the
gates and the hold buffers of the new layout cost about 1.6 mW
(`runs/2026-12-25-power-2.0.rst`). The worst setup path, +25.7 ps, is the
lane 0 group select into the correlator's first stage, whose capture clock
passes the stage gate. Two findings went beyond the plan: the evaluate flag
must also cover the three windows after the lane word, or a lane that drops
to SEARCH locks one marker period late (review table, P6, with a bench of its
own), and the gated correlator stages deepened the whole line tree by one
stage, so the line port registers now hang from branches off the trunk
(P4).

### Release 2.1

Release 2.1 repairs four faults of the release 2.0 RTL, each shown by a new
run of the events bench (`tb/lunette_dsk_events_tb.sv`, a third extra bench
of the sign-off) or by the reset structure check, which fail on release 2.0
and pass on release 2.1:

- The writer's copy of each FIFO's read pointer now advances at the host
  edge on which the SRAM reads the slot (`freed_gray_q`), not at the edge
  that loads the read, so a slot counts as free only once it has been read.
  With `host_clk` stopped after a read was loaded, the line could refill
  that slot and one lane of the next word came from 128 stream positions
  later. The writer occupancy of the specification's depth budget is now
  123 of 128 words (run `read_stop`).
- A lane's window is valid only once both of its words were taken after the
  line reset. The first window after a reset joined the last word before it
  with the first after it, and with `LOCK_COUNT` 1 a lane could lock on it
  and be read a few stream positions ahead of the others (run
  `reset_window`).
- Each half of the FIFO clear catches the combined reset in two flops with
  an asynchronous reset and takes it through two plain flops on its own
  clock, and leaves the reset only after the other half has taken it. The
  asynchronous reset of release 2.0 set the host side's busy register at any
  point of a host cycle, which fed nine read-enable registers and the read
  pointers without a synchronizer (`make reset-structure`, whose fault
  target runs it on release 2.0's clear and sees it fail). The test-mode
  bypass is gone, and the four catch flops are the block's only registers
  with an asynchronous reset.
- The lock tracker takes a new `MARKER_PERIOD` only where a prediction or a
  dwell starts. A shorter period loaded while a count was already past it
  stopped every marker check until the 16-bit count wrapped, about 65,000
  words (runs `period_locked` and `period_search`).

The clear's proof passes its 41 tasks with the clock ratio free. Its
late-arrival models take the net that the RTL drives into each synchronizer,
and seven properties tie each such net to its register, so a FIFO that
publishes a pointer before the SRAM has read or written the slot fails it;
two faults of the sign-off configuration plant exactly that, the read
pointer as release 2.0 published it and the write pointer one line edge
early. The eight planted faults of the clear each fail their property; one
of them, a half that leaves its reset before the other has taken it,
replaces the line half's own reset, which the new structure no longer needs
to exclude (`runs/2026-12-26-clear-reset.rst`). The events bench's run
`reset_partner` restarts `line_clk` after a host reset taken while it was
stopped in a clear and counts no restart, and it catches the host half
leaving its reset early (mutant 13 of the sign-off's draw). The
specification (sections 2.3, 3.1, 3.3, 3.5, 3.6, 4.2 and 11.1), the
interface document and the integration notes (section 13) state the
repaired behaviour, and the reference model follows the repaired tracker and
front end.

Release 2.1 is laid out again by the main flow from synthesis on the
floorplan of release 1.0, with the pins, outline and port budgets of release
2.0, and its views are in `views/2.1`. Four changes of the implementation
came with the new layout. The window's valid is a register of its own,
because as an AND of two registers it made synthesis map the correlators 5%
larger and the starting utilization left the floorplan check's band
(55.12%). The placement stage moves each correlator clock gate to its
registers after repair (commit 3c22584). The line input port registers hang
from branches of at most 16 registers, each sized over every tap and over
SLVT, LVT and RVT buffers at placement and sized again against the extracted
wires in the ECO stage (commit e47aa0f): the sign-off compares each port
register with the mean arrival over all 7,545 registers of `line_clk`, which
the gated correlator branches put at 248 ps midway, and in run record-2.1
the port branches came out at 199 to 218 ps, 48.6 ps from it against the
44.4 ps allowed. The flow's constraints take the ring inputs' minimum delay
on `scan_clk` 15 ps early, because in `capture` the ring registers alone
set that clock's reference, and the capture hold of record-2.1 (+1.0 ps)
is +14.1 ps now.

Run record-2.1b (section above, `runs/2026-12-26-record-2.1b.rst`) rebuilt
the layout and views on a clean checkout of commit 60a5d3d and ran `signoff
run signoff/lunette_dsk.toml -j 4 --record` (82 minutes), which passed with
a port skew of 34.3 ps for `line_clk` at SS and wrote its figures to
`runs/signoff.csv`. Every own check beside it passed except the SDC check,
which put the host outputs' budgets in `shift` at SS 1.02 ps from the
block's: the stand-alone SDC counted from the mean arrival, the block's
constraints from the register nearest it. Commit 0ff49a1 counts from that
register, and the Liberty views are unchanged. Release 2.1 is commit 29a239b
and rests on run release-2.1 (`runs/2026-12-26-release-2.1.rst`): the same
build on a clean checkout of that commit, whose final DEF equals
record-2.1b's, then `signoff run signoff/lunette_dsk.toml -j 4 --release` (92
minutes), whose verdict line is

    SIGNOFF PASS lunette_dsk: 31 passed; not applicable: frozen, antenna, levels

with its record check finding the 20 figures of record-2.1b, its faults check
passing all ten faults, and every own check of `make signoff` and the skew
sweep passing beside it, the SDC check at 0.81 ps and the clear's proof with
41 tasks among them.

### Release 2.2

Release 2.2 repairs one fault of the release 2.1 RTL. After a host reset the
host port requests its configuration until the ring delivers it, and the read
waits for that load; the arm now waits for it too, through a two-flop
synchronizer of the host port's reload request in the arm
(`rtl/lunette_dsk_arm.sv`). No lane writes its FIFO before the read may
start, and a read after a late load starts from the first arm after it, with
the FIFO occupancy that the specification's depth budget assumes. The events
bench's run `late_load` stops the line while a ring reset that outlasts a
host reset holds the host configuration back and sends at the burst limit again
once the read could start; it requires no overflow, no restart and one start,
fails on release 2.1 and passes on release 2.2. The reference model's arm
waits for the host load as well, with a model test that fails on the old
model. The specification (sections 2.2, 2.3, 3.4, 3.7 and 3.10), the
interface document (sections 2.3, 4, 6 and 7) and the integration notes
(sections 4 and 14) state the behaviour.

Release 2.2 is laid out again by the main flow from synthesis on the
floorplan of release 1.0, with the pins, outline, port budgets and LEF of
release 2.1; its views are in `views/2.2`. The stand-alone SDC of each mode
and corner is now written in an OpenROAD session of its own on the routed
netlist, with the register that the block's constraints took in that session
(commit 450cac3, integration notes section 8.2), and every port slack under
it is within 0.05 ps of the block's. The placement stage holds each lane
clock gate in the nearest row wholly inside its lane's band where
legalization after the correlator gates' move has put it outside (commit
5c28bc9); the floorplan check allows one row beyond the band. Run record-2.2
(section above, `runs/2026-12-26-record-2.2.rst`) rebuilt the layout and
views on a clean checkout of commit fbacc75, before that change, and ran
`signoff run signoff/lunette_dsk.toml -j 4 --record` (84 minutes), which
passed and wrote its figures to `runs/signoff.csv`. Release 2.2 is commit
5c28bc9 and rests on run release-2.2 (`runs/2026-12-26-release-2.2.rst`):
the layout and views built on a clean checkout of that commit, then `signoff
run signoff/lunette_dsk.toml -j 4 --release` (76 minutes), whose verdict
line is

    SIGNOFF PASS lunette_dsk: 31 passed; not applicable: frozen, antenna, levels

with its record check finding its 20 figures within 2% of record-2.2's, its
faults check passing all ten faults, and every own check of `make signoff`,
the skew sweep and the SDC check's faults passing beside it. `.ci/run` passed
in 14 min 14 s on a clean clone of commit 5c28bc9 with an empty home folder,
beside the last 17 minutes of that sign-off.

## Building and testing

The test command is

    make ci

which runs the sign-off's `lock` (which holds `tb/` and `tests/cases/` to
the release 1.2 bench), `design`, `bench`, `coverage` and `mutants` checks
and, beside them, one at a time: the model tests, the document check, the
flow through global placement with its gate, floorplan and scan check, the
sign-off's early constraint check on the placed DEF, the equivalence proof of
the placed netlist against the RTL, the feed point and pin table checks, the
proof of the surviving lock tracker mutant, the confinement proof of the arm
mutant, the pointer tasks of the FIFO clear's proof, the bench of the FIFO
clear, the reset structure check and the skew sweep of the specification's
section 11.1 (`make skew-sweep`). `.ci/run` installs what it needs and calls
it. The three PDR tasks of the clear's proof take 7 to 13 minutes with four
jobs, most of the budget of continuous integration, so only `make signoff`
runs them (`make clear-proof`). `make signoff`
builds the main design from a clean checkout to GDS and the hand-off views,
and runs the whole sign-off and the project's own checks; it needs most of
the machine's memory, and in run record-2.2 the layout took 9 minutes and
the sign-off 84, with the own checks and the skew sweep (65 minutes) beside
it.

Releases 1.0, 1.1 and 1.2 are built from commit 8b020db, the commit of
release 1.2, as run release-1.2 built them: on a checkout of that commit,
`make signoff` builds all three and signs off release 1.2 (with
`SIGNOFF_FLAGS=--release` for the release bars), and `make signoff-1.0` and
`make signoff-1.1` sign off the earlier two. On main the sources of release
1.2, with both of its patches applied, are the main sources, and the ECO
rules, patches and configurations are gone.

The project needs the installed `signoff` command, which is its sign-off, and
the team's synthesis, layout, simulation and equivalence tools, whose
versions and roles are listed in [tools/README.rst](tools/README.rst). Make
`build/` a link to a cache folder before the first build; `make` rebuilds
every result from the committed files, and a stage reruns only when the
content of its inputs changes.

| Folder | Contents |
|---|---|
| `rtl/`, `macros/` | RTL, one module per file, and the SRAM model |
| `tb/`, `tests/` | testbench, gate-level benches, model tests and cases |
| `model/` | reference model and case generator |
| `constraints/` | SDC of each mode and of the flow |
| `flow/`, `Makefile` | layout scripts and stages |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, limits and pending list |
| `doc/` | specification, interface, integration notes, review record |
| `runs/` | run table and run records |
