# Mauke-EVB

Mauke-EVB is the four-port event-building switch of a detector readout
concentrator chip in IHP SG13G2. Four front ends send event fragments over
source-synchronous byte lanes at 80.16 MHz. Each input port partition
(`evb_port`, placed four times) aligns its lane, deskews it against the other
lanes on the frame marker, admits fragments into four 512-word SRAM queues
under a dynamic-threshold rule and raises its throttle pin before its
buffers run out. The chip top (`mauke_evb`) holds the pad ring, a 4x4
crossbar with a deficit round-robin arbiter per output, the transmit buffers
and the registers, which are written in-band on lane 0. The core runs at
120.24 MHz. Release 1.1 adds a status read at `0x94`, and release 1.2 is
the deep-buffer derivative (`evb_port_deep`, `mauke_evb_deep`), a second
product with 1024-word banks. Release 1.3 gives the derivative spare cells
and the register `busy_tx`. Release 1.4 repairs the lanes' word alignment
and the release of a marker of a lane that has lost its alignment, times
scan chain 4's input against `core_clk`, and lays out both products anew
from their sources. Release 1.5 takes a lane's word boundary at the first
marker after the first idle word or marker that the lane received whole,
whatever the bytes of the words next to them, with the search proved on
every legal stream, and lays out both products anew again. Release 1.6
draws the core ring's rails of both chips 5 um apart, the kit's least space
beside a wide TopMetal2 line over a long run (TM2.bR), and lays out both
chips anew.

![routed chip](doc/figures/mauke_evb_routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers and ordering rules in [doc/interface.rst](doc/interface.rst),
the review in [doc/design_review.rst](doc/design_review.rst) and the notes
for chip integration in [doc/integration.rst](doc/integration.rst).

## Results

Both columns are from the release 1.6 run, one `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit `3e055ce`, which
rebuilt every level from synthesis and signed off all four configurations
with SIGNOFF PASS. Slack is the worst of both modes and every corner, with
5% OCV.

| target | specification | chip | derivative |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | partition and chip | partition and chip |
| lost fragments, sustained workload | 0 | 0 | 0 |
| output rate, sustained workload | at least 90% | 95.2% | 94.3% |
| partition setup, hold | no negative slack | +0.893, +0.109 ns | +0.146, +0.108 ns |
| chip setup, hold | no negative slack | +0.409, +0.097 ns | +0.382, +0.083 ns |
| flat timing setup, hold | no negative slack | +0.362, +0.097 ns | +0.145, +0.083 ns |
| `core_clk` insertion, skew | 6.0 ns, 0.8 ns (derivative 0.75 ns) | 3.320, 0.455 ns | 3.326, 0.622 ns |
| `tx_clk` skew | 0.5 ns | 0.434 ns | 0.365 ns |
| first throttle of the hot spot at 64 words, burst start to pin | twice release 1.0's 2989 cycles | | 6308 to 6366 cycles |
| static IR drop, VDD, sum of both levels | 3% | 0.571% | 0.739% |
| drawn mutants caught, chip | 26 of 30 | 27 of 30 | 26 of 30 |
| scan shift with the tester clocks 10 ns apart | met | met | met |
| TopMetal2 space beside wide lines (TM2.bR), project check | 0 places | 0 | 0 |
| die | derived | 3330 x 3330 um | 3720 x 3720 um, its goal |
| power, `+test=workload`, typical | | 150.98 mW | 150.88 mW |

Every figure is in [runs/release-1.6.rst](runs/release-1.6.rst), the
ring and the layout changes with it in
[runs/topmetal2-space.rst](runs/topmetal2-space.rst), earlier repairs in
[runs/lane-alignment.rst](runs/lane-alignment.rst) and
[runs/shift-offset.rst](runs/shift-offset.rst), and earlier releases in
their own records. [runs/index.rst](runs/index.rst) lists every run that
decided something and [runs/signoff.csv](runs/signoff.csv) holds the
figures of the release 1.6 run.

## Closed and open

Release 1.6 (`3e055ce`) is signed off and replaces release 1.5 as the
hand-off of each product; `make handoff` builds the views of the four
levels. Releases 1.0 (`6579941`), 1.1 (`dbdaa2e`), 1.2 (`f088d98`), 1.3
(`48aab66`), 1.4 (`11e2893`) and 1.5 (`79ebb0c`) are rebuilt from their own
commits. The chips of releases 1.0 to 1.5 have their core ring's TopMetal2
rails 3 um apart, against the 5 um of the kit's TM2.bR. The
documents give the figures and rules that the design has where earlier
text left them open or stated them wrongly (register ranges, the pop
latency with a pop every cycle, lost reads, the hot spot column, the
workload's destinations).

After release 1.6, the hot-spot table's column with frame markers gives,
for both chips, the least and the most time to the first throttle measured
by `make hotspot-markers` at commit `fcb007a`, with every lane's marker in
one slot and the lane phases drawn over a whole word slot
([runs/hotspot-markers.rst](runs/hotspot-markers.rst)). The ranges it gave
before missed measured times at one end or both. The derivative bench's
`+test=hotspot` holds the new ranges and twice release 1.0's 2989 cycles, its
latest measured at 64 words with the bench's marker skews, in place of 2982;
CI runs it. No RTL or layout changed, so release 1.6's layouts and sign-off
stand.

Open:

- four limits of the testbench, each in [signoff/pending](signoff/pending)
  with its reason; the release run used `--record`, not `--release`
- mutant survivors argued by reading only: the partition's 1, 13, 26 and 27
  and control 96, 106, 108 and 110 (108 is the lane receiver's overflow
  guard, reachable only when an elastic buffer overflows, which the release
  rules do not let happen), the chips' 0, 6, 18 and 21 and control 100 and 101
- the shift check's kept setup bound on the pad path `in0_data[1]` between
  `in0_clk` and `core_clk`, which carries no shift data, is the thinnest
  crossing margin at 10 ns of tester offset
  ([runs/shift-offset.rst](runs/shift-offset.rst))
- sign-off's design rule check runs the kit's deck, whose TM2.bR does not
  report two wide TopMetal2 lines side by side (it passed both release 1.5
  chips with their ring rails 3 um apart); the project's check `make
  topmetal2-LEVEL` stands in for that rule on both chips
  ([runs/topmetal2-space.rst](runs/topmetal2-space.rst))
- the stricter antenna deck passed on the derivative partition (release 1.5,
  unchanged since) but has not run on either release 1.6 chip
- the chip's `tx_clk` skew keeps 66 ps of its 0.5 ns limit
- the hot-spot table's ranges with frame markers are the extremes of a
  sample of 1,080 to 1,740 bursts a row, not bounds, and the extremes are
  thin tails; the hot-spot section's queue peaks of 22 to 34 words above
  each queue's rise name no run, and the measurement does not time them
- flag 13's bounds leave out a late synchronizer period, and the interface
  gives no answer-time bound for a read
- the derivative chip's read word muxes still drive long wires with small
  cells, and the layout tool reads the pad nets pessimistically against
  sign-off ([runs/deep-closure.rst](runs/deep-closure.rst))

## Building and testing

The tools are the `signoff` command (`signoff 1.6d`), which is the
project's sign-off, and the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), with the IHP SG13G2 PDK
in `$PDK_ROOT`. `build/` holds every generated file. Runs are held to four
threads, so that they repeat exactly. `LEVEL` stands for one of `evb_port`,
`mauke_evb`, `evb_port_deep` and `mauke_evb_deep`.

| command | what it does |
|---|---|
| `make ci` | the test command: sources, testbench, coverage and mutants at both levels of both products, four configurations at a time, the lane receiver alone, its proof and their failing cases, the hot spot on a derivative with a stuck bank address bit, the busy_tx bench cases, the stricter antenna deck's cases and the TopMetal2 space check's cases; both release levels through placement (the partition through routing, for its abstract) with their floorplan checks, equivalence of the placed partition, the derivative partition through placement with its floorplan check and spare group cases, early sign-off of the three placed levels |
| `make signoff` | the four levels to their filled GDS, sign-off of the two partitions and then of both chips into `build/signoff/NAME`, and every project check on both products; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | after `make signoff`, the hand-off views of the four levels in `build/handoff` (listed in [doc/integration.rst](doc/integration.rst)) |
| `make antenna-strict` | after `make signoff`, the stricter antenna deck on both derivative levels' GDS, side by side (about three hours a chip) |
| `make topmetal2`, `make topmetal2-LEVEL`, `make topmetal2-bad` | after `make signoff` (which runs them), the kit's TM2.bR (space beside a TopMetal2 line wider than 5 um over a run of more than 50 um) on both chips' GDS or on one, and its cases, three that must fail and three that must pass |
| `make spares-bad-LEVEL`, `make antenna-strict-LEVEL`, `make antenna-strict-bad` | the floorplan check of the spare groups with a group taken out and one moved, each of which must fail; the kit's antenna deck in a stricter copy on a derivative level's GDS (`ANTENNA_LAYOUTS=DIR` checks the levels of another build folder), and its failing cases |
| `make eco-source`, `make deep-source`, `make busy-tx-source` | the chip's sources with the status read in `build/mauke_evb-status_read/src`, the derivative partition's in `build/deep/src`, the derivative chip's with busy_tx in `build/mauke_evb_deep-busy_tx/src` |
| `make busy-tx-work`, `make busy-tx-patch`, `make busy-tx-bad` | a working copy of the derivative chip's sources to edit, `eco/busy_tx.patch` written again from it; the busy_tx bench on the derivative without the change and on wrong versions of it, each of which must fail |
| `make lane-receiver`, `make lane-receiver-bad` | the lane receiver alone on random legal streams with 3000 resets at random byte phases, the boundary required at the first marker after the first idle word or marker received whole, and its failing cases (the first-match receiver of releases 1.0 to 1.3, release 1.4's receiver, an illegal word in the stream) |
| `make lane-receiver-formal`, `make lane-receiver-formal-bad` | the proof of the lane receiver's word alignment on every legal stream and every reset (`tests/formal`, SymbiYosys), and its failing cases, the receivers of releases 1.0 to 1.3 and of release 1.4 |
| `make place-LEVEL`, `make finish-LEVEL`, `make fill-LEVEL` | one level through placement, through clock tree, routing, metal fill and extraction, and to its merged GDS with Activ and GatPoly fill (the chips' with the seal ring, the derivative chip's with its repair stage) |
| `make floorplan-check`, `make checks-evb_port`, `make checks-mauke_evb`, `make checks-cases`, `make flat-timing`, `make ir-sum` | the project's own checks and their failing cases |
| `make shift-offset-LEVEL`, `make shift-offset-bad` | scan shift of a level's sign-off run with each tester clock in turn 10 ns earlier and later than the others (`SHIFT_DEF=FILE` times a layout's DEF instead, on estimated wires), and its failing case, the chip's shift constraints with chain 4's scan input on `in0_clk` |
| `make floorplan-check-deep`, `make checks-deep`, `make hotspot-bad` | the same on the derivative after its sign-off runs, and the hot spot's failing case |
| `make hotspot-markers`, `make hotspot-markers-CHIP` | the time to the first throttle of the hot spot on both chips' RTL (`mauke_evb`, `mauke_evb_deep`), over 360 sets of lane phases with every lane's marker in one slot and over smaller sets (a 64-word burst after a 32-word one, no markers, the bench's marker skews); summaries in `build/hotspot_markers/CHIP/SET/summary.txt` (about an hour at 12 runs side by side, outside CI) |
| `make sim-bench`, `make sim-run-N SIM_SEED=S` | every testbench run of release 1.0's chip in the simulator, or run N of the list in `design.json` with the traffic and start state of seed S (1 by default, the seed sign-off runs) |
| `make correlation-mauke_evb_deep`, `make pin-order-deep`, `make pictures` | the derivative chip's layout slack beside its sign-off run's, the derivative partition's pin order from release 1.0's partition, the layout pictures in `doc/figures` |

The ECO stages of release 1.1 (`make eco`, `make checks-eco` at that commit) and release 1.3
(`make metal-eco`, `make checks-busy-tx`, `make base-layers`, `make base-checksums`), their
configurations and checksums are kept for the record and are no part of `make signoff` or CI.
They run at commit `2c68e7b`, the last with the ECO chips in the build.

`.ci/run` runs `make ci` on a clean checkout. On a clean clone of commit
`a49a114`, with an empty HOME, it passed in 15 minutes (23:17 to 23:32 UTC
on 2026-12-24). On commit `3e055ce` it passed in 21 minutes at the lowest
priority beside the release 1.6 run.
