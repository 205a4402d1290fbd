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
120.24 MHz. Release 1.1 adds a status read at `0x94` as an ECO on release
1.0's routed chip. Release 1.2 is the deep-buffer derivative
(`evb_port_deep`, `mauke_evb_deep`), a second product with 1024-word banks.
Release 1.3 of the derivative gives both its levels spare cells and adds the
register `busy_tx`, with which `busy` also rises while the transmit side is
in reset, and status flag 13, as a metal-only change of the derivative
chip.

![routed chip](doc/figures/mauke_evb_routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers and ordering rules in [doc/interface.rst](doc/interface.rst),
the review in [doc/design_review.rst](doc/design_review.rst) and the notes
for chip integration in [doc/integration.rst](doc/integration.rst).

## Results

The release 1.1 and release 1.3 columns are from the release 1.3 run, one
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
`48aab66`, which rebuilt every level from synthesis, signed off all six
configurations with SIGNOFF PASS and met release 1.0's checksums. Release
1.1's figures in it equal those of its own run at `dbdaa2e`; its throttle
figure is release 1.0's hand-off timing, not timed again. Where the changed
chip of release 1.3 differs from its base, its figure is in brackets. Slack
is the worst of both modes and every corner, with 5% OCV.

| target | specification | release 1.1 | release 1.3 (derivative) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | partition, chip and ECO chip | partition, base chip and changed chip |
| lost fragments, sustained workload | 0 | 0 | 0 |
| output rate, sustained workload | at least 90% | 95.2% | 94.3% |
| partition setup, hold | no negative slack | +0.900, +0.082 ns | +0.117, +0.061 ns |
| chip setup, hold | no negative slack | +0.410, +0.092 ns | +0.107 (+0.106), +0.084 ns |
| flat timing setup, hold | no negative slack | +0.159, +0.082 ns | +0.106 (+0.105), +0.061 ns |
| throttle, bank write to pin | 6 core cycles | 4.94 cycles | 4.92 cycles |
| `core_clk` insertion, skew | 6.0 ns, 0.8 ns (derivative 0.75 ns) | 3.216, 0.465 ns | 3.071 (3.072), 0.657 ns |
| first throttle of the hot spot at 64 words | twice release 1.0's 2982 cycles | | 6308 to 6366 cycles |
| static IR drop, VDD, sum of both levels | 3% | 0.510% | 0.577% |
| drawn mutants caught, chip | 26 of 30 | 27 of 30 | 26 of 30 |
| ECO cells added | at most 40 | 36 | 0 (41 spare cells and 10 spare diodes used) |
| die | derived | 3330 x 3330 um | 3720 x 3720 um, its goal |
| power, `+test=workload`, typical | | 153.405 mW | 151.678 (151.680) mW |

Every figure of these runs is in the run records: release 1.0 in
[runs/release.rst](runs/release.rst), release 1.1 in
[runs/mauke_evb-status_read.rst](runs/mauke_evb-status_read.rst), release
1.2 in [runs/release-1.2.rst](runs/release-1.2.rst) and release 1.3, with
the derivative against release 1.2, in
[runs/release-1.3.rst](runs/release-1.3.rst).
[runs/index.rst](runs/index.rst) lists every run that decided something and
[runs/signoff.csv](runs/signoff.csv) holds the figures of the release 1.3
run.

## Closed and open

Release 1.0 (commit `6579941`, RTL frozen at `c3d098b`), release 1.1
(`dbdaa2e`), release 1.2 (`f088d98`, the derivative's RTL frozen at
`39e4386`) and release 1.3 (`48aab66`) are signed off, and `make handoff`
builds the hand-off views of all six levels. Release 1.3 replaces release
1.2 as the derivative's hand-off; release 1.2 is rebuilt from its own
commit. Its spare-cell base has spare groups in both levels and a core
skew of 0.657 ns against 0.75 ns (release 1.2: 0.766 ns). Its changed chip
`mauke_evb_deep-busy_tx` adds `busy_tx` and flag 13 with 40 spare gates,
one spare flop and 10 spare diodes, no cell added, removed, moved or
resized, and base layers equal to the base's. The stricter copy of the
kit's antenna deck finds no item on either base level or on the changed
chip ([runs/antenna-strict.rst](runs/antenna-strict.rst)). Records of the
parts: [runs/release-1.3-base.rst](runs/release-1.3-base.rst),
[runs/mauke_evb_deep-busy_tx.rst](runs/mauke_evb_deep-busy_tx.rst) and
[runs/base-layers.rst](runs/base-layers.rst). The first release 1.3 run, at
`1fdcc24`, failed the changed chip's design rules on metal fill beside two
rerouted wires; the ECO stage now renews the fill beside every new wire.

Open:

- four limits of the testbench, each in [signoff/pending](signoff/pending)
  with its reason
- the partition's mutants 0, 13, 24 and 25, argued in
  [runs/evb_port-mutants.rst](runs/evb_port-mutants.rst), and the survivors
  13, 16 and control 97 of the chips' second draw, which change no output
  at the pins ([runs/chip-mutants-seed2.rst](runs/chip-mutants-seed2.rst))
- the status read's test, which reads lane 0's aligned and live flags only
  as 1 ([runs/mauke_evb-status_read.rst](runs/mauke_evb-status_read.rst))
- release 1.3's thin margins: +0.13 ns at the changed register
  `status_word_q[13]` at the ECO's extraction, and a transmit tree offset
  chosen from three layouts; flag 13's bounds leave out a late
  synchronizer period, and the interface gives no bound for the answer to a
  read ([runs/mauke_evb_deep-busy_tx.rst](runs/mauke_evb_deep-busy_tx.rst))
- release 1.1's ECO renews fill only on its nets' guide tiles, the weakness
  that failed release 1.3's first run; it passed its design rules and is
  unchanged
- the derivative chip's `in3_throttle` path at placement (-2.03 ns until
  the tree stage lets repeaters into the channels), the output paths' read
  word muxes still driving long wires with small cells, and the layout
  tool's reading of the pad nets, which stays pessimistic against sign-off
  ([runs/deep-closure.rst](runs/deep-closure.rst))
- the derivative's bench runs of 43 to 52 s, over the 40 s at which
  sign-off notes that its mutant runs grow slow

## Building and testing

The tools are the `signoff` command (`signoff 1.6d`), which is the
project's sign-off, and the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), with the IHP SG13G2 PDK
in `$PDK_ROOT`. `build/` holds every generated file. Runs are held to four
threads, so that they repeat exactly. `LEVEL` stands for one of `evb_port`,
`mauke_evb`, `evb_port_deep` and `mauke_evb_deep`.

| command | what it does |
|---|---|
| `make ci` | the test command: sources, testbench, coverage and mutants at both levels, on the patched sources of release 1.1, at both derivative levels and on release 1.3's patched derivative chip, four configurations at a time, the hot spot on a derivative with a stuck bank address bit, release 1.3's bench cases and the stricter antenna deck's cases; both release levels through placement (the partition through routing, for its abstract) with their floorplan checks, equivalence of the placed partition, the derivative partition through placement with its floorplan check and spare group cases, early sign-off of the three placed levels |
| `make signoff` | every level to its filled GDS and release 1.3's changed chip, sign-off of the two partitions, then of the three other chips and then of the changed chip into `build/signoff/NAME`, the base-layer check, and every project check on the four chips; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | after `make signoff`, the hand-off views of all six levels in `build/handoff` (listed in [doc/integration.rst](doc/integration.rst)) |
| `make metal-eco`, `make checks-busy-tx`, `make base-checksums` | release 1.3's metal-only change on the derivative's routed spare-cell base, held to the checksums in `eco/busy_tx-base.sha256`, with its GDS in `build/mauke_evb_deep-busy_tx`; its project checks; the base's checksums written again |
| `make antenna-strict` | after `make signoff`, the stricter antenna deck on both derivative levels' GDS and the changed chip's, side by side (about three hours a chip) |
| `make spares-bad-LEVEL`, `make antenna-strict-LEVEL`, `make antenna-strict-busy-tx`, `make antenna-strict-bad` | the floorplan check of the spare groups with a group taken out and one moved, each of which must fail; the kit's antenna deck in a stricter copy on a derivative level's or the changed chip's GDS, and its failing cases |
| `make eco`, `make checks-eco` | release 1.1's ECO chip in `build/mauke_evb-status_read` and its project checks |
| `make deep-source` | the derivative's sources in `build/deep/src` |
| `make busy-tx-source`, `make busy-tx-work`, `make busy-tx-patch` | release 1.3's sources in `build/mauke_evb_deep-busy_tx/src`, a working copy of them to edit, and `eco/busy_tx.patch` written again from that copy |
| `make busy-tx-bad`, `make synth-mauke_evb_deep-busy_tx` | release 1.3's bench on the derivative without the change and on wrong versions of it, each of which must fail; the patched chip synthesized as the equivalence reference |
| `make place-LEVEL`, `make finish-LEVEL`, `make fill-LEVEL` | one level through placement, through clock tree, routing, metal fill and extraction, and to its merged GDS with Activ and GatPoly fill (the chips' with the seal ring, the derivative chip's with its repair stage) |
| `make floorplan-check`, `make checks-evb_port`, `make checks-mauke_evb`, `make checks-cases`, `make flat-timing`, `make ir-sum` | the project's own checks and their failing cases |
| `make shift-offset-LEVEL`, `make shift-offset-bad` | scan shift of a level's sign-off run with each tester clock in turn 10 ns earlier and later than the others (`SHIFT_DEF=FILE` times a layout's DEF instead, on estimated wires), and its failing case, the chip's shift constraints with chain 4's scan input on `in0_clk` |
| `make floorplan-check-deep`, `make checks-deep`, `make hotspot-bad` | the same on the derivative after its sign-off runs, and the hot spot's failing case |
| `make sim-bench`, `make sim-run-N SIM_SEED=S` | every testbench run in the simulator, or run N of the list in `design.json` with the traffic and start state of seed S (1 by default, the seed sign-off runs) |
| `make antenna-strict-evb_port_deep`, `make antenna-strict-mauke_evb_deep`, `make antenna-strict-bad` | the derivative's filled layout of either level against a stricter copy of the kit's antenna deck (`ANTENNA_LAYOUTS=DIR` checks the levels of another build folder), and its failing cases |
| `make correlation-mauke_evb_deep`, `make pin-order-deep`, `make pictures` | the derivative chip's layout slack beside its sign-off run's, the derivative partition's pin order from release 1.0's partition, the layout pictures in `doc/figures` |
| `make base-layers`, `make base-layers-bad`, `make base-layers-metal` | every base layer (the front-end layers with the Activ and GatPoly fill) of `BASE_LAYERS_CHANGED` against `BASE_LAYERS_BASE`, by default the derivative chip's metal-only change in `build/mauke_evb_deep-busy_tx` against the derivative chip, its failing cases, and two metal changes that must pass ([runs/base-layers.rst](runs/base-layers.rst)) |

`.ci/run` runs `make ci` on a clean checkout. On a clean clone of commit
`36833c8` it passed in 56 minutes at the lowest priority beside the three
chips' sign-off runs of the release 1.2 run, and on `da5429f` in 16 minutes
beside one.
