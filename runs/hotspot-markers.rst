Hot spot with frame markers: time to the first throttle
=======================================================

The specification's hot-spot table gives, for each chip and fragment length,
the time to the first throttle at the reset values when every lane gives
every 48th word slot to a frame marker. The time runs from the bank write of
the first head word of the hot spot in any partition to the first rise of a
partition's throttle register. This record holds the measurement behind the
column with frame markers.

The measurement
---------------

``make hotspot-markers`` copies each chip's sources and bench, pastes
``tb/hotspot_markers.svh`` into the copy of ``tb/tb_mauke_evb.sv`` with
``scripts/hotspot_markers.py insert``, and builds it with the simulator.
The chip is ``mauke_evb`` (512-word banks) and the derivative chip
``mauke_evb_deep`` (1024-word banks, with ``busy_tx``), both at their RTL.

* The bench's front ends send the bursts. The markers of all lanes lie in
  one word slot. Each lane's clock phase is drawn over a whole word slot,
  0 to 49.9 ns, where the bench draws it over one lane clock period.
* Each burst sends fragments of one length from all four lanes at full rate
  into one output until every throttle has risen, and is drained. The next
  burst starts once every queue is empty and every fragment delivered, a
  drawn number of word slots (0 to 47) after word 0 of a marker period, into
  a drawn output.
* A burst is timed from the core clock edge that writes its first head word
  into a bank of any partition to the edge on which the first partition's
  throttle register rises. The bench and its reference model check every
  word as in any other test, and a run counts only if it ends in
  ``BENCH PASS``.

Four sets were run on each chip:

.. list-table::
   :header-rows: 1

   * - set
     - seeds
     - bursts
   * - ``markers``: lengths 32, 32, 48, 32, 64, 48, 48, 64, 64, 32, so that
       every length follows every other and the first follows the core reset
     - 1 to 360
     - 3,600
   * - ``pairs``: 32 words, then 64 words into the same output, started 3 to
       20 slots after a marker
     - 1 to 300
     - 600
   * - ``plain``: as ``markers``, with no markers once the lanes are live
     - 1 to 24
     - 240
   * - ``skewed``: as ``markers``, at the bench's marker skews of 0, 4, 8 and
       12 words
     - 1 to 48
     - 480

``scripts/hotspot_markers.py`` writes each set's ``bursts.csv`` and
``summary.txt``. It fails on a log that does not end in ``BENCH PASS``, on a
line it cannot read and on a seed with fewer timed bursts than asked for. It
was seen to fail on a log cut short after its first burst, on a damaged
burst line and on a missing log.

Run
---

``make hotspot-markers-mauke_evb_deep`` and then
``make hotspot-markers-mauke_evb``, at commit ``fcb007a``, 12 runs side by
side, 22:02 to 23:06 UTC on 2026-12-24. Every set of both chips ended in
``HOTSPOT MARKERS PASS``.

.. list-table:: Time to the first throttle, markers of all lanes in one slot (sets ``markers`` and ``pairs``)
   :header-rows: 1

   * - chip
     - ``L``
     - bursts
     - measured
     - least, most came in
   * - release 1.0
     - 32
     - 1,740
     - 2152 to 2166 cycles, 17.90 to 18.01 us
     - 2 and 6 bursts
   * - release 1.0
     - 48
     - 1,080
     - 3104 to 3118 cycles, 25.81 to 25.93 us
     - 2 and 1
   * - release 1.0
     - 64
     - 1,380
     - 2912 to 2929 cycles, 24.22 to 24.36 us
     - 1 and 2
   * - derivative
     - 32
     - 1,740
     - 3129 to 3141 cycles, 26.02 to 26.12 us
     - 1 and 6
   * - derivative
     - 48
     - 1,080
     - 4702 to 4713 cycles, 39.10 to 39.19 us
     - 3 and 1
   * - derivative
     - 64
     - 1,380
     - 6271 to 6285 cycles, 52.15 to 52.27 us
     - 18 and 1

These are the ranges of the specification's column with frame markers. The
ranges it gave before came from a cycle model that is not in the
repository: the derivative's 3132 to 3139, 4704 to 4736 and 6272 to 6280
cycles, release 1.0's 2155 to 2171, 3106 to 3117 and 2915 to 2982. Each
old range misses measured bursts at one end or both; the old tops at 48
words on the derivative and at 32 and 64 words on release 1.0 lie above
every burst measured.

* Every set of a length saw all four arbiter turns at the first head write
  and all 48 start slots (18 in ``pairs``). First head words were written in
  two or more partitions on the same edge in 285 to 382 bursts of each of
  the derivative's rows in the set ``markers``.
* The start slot sets the time to within about 6 cycles. Past one start
  slot, different for each row, the time is one word slot longer: for the
  derivative at 64 words, 6271 to 6277 cycles from slots 1 to 9 and 6277 to
  6283 from slots 12 to 47, with 6272 to 6285 at slots 0, 10 and 11. The
  highest times came mostly at the slots where the time steps up (the
  derivative's 6285 at slot 10, 4713 at 32 and 3141 at 6; release 1.0's
  2929 at 41 and 2166 at 24 and 25), some elsewhere (the derivative's 3141
  also at slot 17, release 1.0's 2166 also at 39 and 3118 at 32). The
  lowest came at slots 0 and 1, and the derivative's 6271 at slots 1 to 10.
* Working copies of the measurement, not kept in the repository, drew the
  lane phases over one lane clock period as the bench does (the derivative
  with lengths in random order, 2,880 bursts; release 1.0 with the sequence
  above, 3,600 bursts). Their ranges lay inside the ones above:
  derivative 3133 to 3141, 4705 to 4713 and 6271 to 6279 cycles; release
  1.0 2155 to 2163, 3107 to 3115 and 2915 to 2923. Lane phases of up to a
  whole word slot add the outer cycles.

.. list-table:: Other sets
   :header-rows: 1

   * - chip
     - set
     - 32 words
     - 48 words
     - 64 words
   * - release 1.0
     - ``plain``
     - 2113 to 2117
     - 3047 to 3050
     - 2855 to 2861
   * - release 1.0
     - ``skewed``
     - 2152 to 2211
     - 3101 to 3165
     - 2915 to 2989
   * - derivative
     - ``plain``
     - 3073 to 3074
     - 4609 to 4610
     - 6145 to 6151
   * - derivative
     - ``skewed``
     - 3126 to 3211
     - 4705 to 4773
     - 6266 to 6345

* Without markers the times lie 2 cycles below to 6 cycles above the
  full-rate column's derived figures (2113, 3049 and 2857; 3073, 4609 and
  6145).
* With the bench's skews the first throttle came up to 70 cycles after the
  one-slot range's latest (derivative, 32 words) and up to 5 cycles before
  its earliest (derivative, 64 words), within the 96-cycle tolerance that
  the bench's hot spot is held to.
* Release 1.0's latest at 64 words with skews, 2989 cycles, is the figure
  that the derivative's target is taken against: the bench's
  ``+test=hotspot`` holds the derivative's time at 64 words to at least
  twice it. The derivative's least in the same set is 6266 cycles, 2.10
  times 2989. ``deep/bench.patch`` carries the new ranges and 2989.

The derivative chip's bench with the new constants, ``signoff run
signoff/mauke_evb_deep.toml --only bench`` on the sources of commit
``a49a114`` (23:13 to 23:18 UTC), passed 20 of 20 items in 318 s. Its
``+test=hotspot``, whose bursts run from the start of the burst to the pin,
gave 3160 to 3214 cycles at 32 words (bound 3058 to 3262), 4733 to 4766 at
48 (bound 4631 to 4834) and 6308 to 6366 at 64 (bound 6200 to 6406), the
same times as the release 1.6 run; at 64 words 6308 less the 25 cycles to
the pin is 2.10 times 2989.

Excerpt of ``build/hotspot_markers/mauke_evb_deep/markers/summary.txt``, as
``scripts/hotspot_markers.py`` wrote it (per-length breakdown lines left
out):

.. code-block:: text

   # mauke_evb_deep: hot spot, every lane's marker in one slot
   # seeds 1 to 360, 10 bursts each, 3600 bursts timed
   32 words: 1440 bursts, 3129 to 3141 cycles, 26.02 to 26.12 us
     bursts by cycles: 3129 x1, 3130 x6, 3131 x15, 3132 x9, 3133 x113, 3134 x27, 3139 x900, 3140 x365, 3141 x4
   48 words: 1080 bursts, 4702 to 4713 cycles, 39.10 to 39.19 us
     bursts by cycles: 4702 x3, 4703 x10, 4704 x13, 4705 x396, 4706 x277, 4707 x1, 4711 x224, 4712 x155, 4713 x1
   64 words: 1080 bursts, 6271 to 6285 cycles, 52.15 to 52.27 us
     bursts by cycles: 6271 x13, 6272 x37, 6273 x68, 6274 x62, 6275 x30, 6276 x20, 6277 x29, 6278 x105, 6279 x207, 6280 x269, 6281 x145, 6282 x62, 6283 x31, 6284 x1, 6285 x1
   HOTSPOT MARKERS PASS

What was not done
-----------------

* The ranges are a sample, not a bound. The extremes are thin tails, so a
  longer run may find a cycle or two more on either side.
* All lane clocks run at the same frequency, as in the bench; lanes at
  slightly different frequencies were not run.
* Only the RTL was run, at the reset register values, with the markers of
  all lanes in one slot or at the bench's four skews.
* The queue peaks of the specification's hot-spot section ("the model's
  peaks lie 22 to 34 words above the words at each queue's rise") name no
  run, and this measurement does not record peaks.
* The measurement is outside CI and sign-off; it takes about an hour with
  12 runs side by side.
