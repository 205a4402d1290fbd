Admission counter at seed 6
===========================

The last phase of ``test=admission`` lets the front ends ignore their
throttles and sends ten fragments of 40 words from every input to output 1,
two of three of them monitoring. With ``k_mon`` at 5 some monitoring heads
are refused, and the test then compares counter 2 of each input (fragments
discarded at their head) with the number of its fragments that never came
out complete. Sign-off runs this test at seed 1 only. At ``+seed=6`` it
failed on release 1.0's bench:

.. code-block:: text

   229475.9 ns cycle 27594: lane 0: 2 fragments refused
   error: 229850.1 ns cycle 27639: counter 2 of input 0 is 1, the model has 2 to 2

Cause
-----

The bench was wrong and the RTL was right. The phase ended with
``drain(16000)``, which waits only for the fragments that the model is sure
will be delivered. Fragments whose admission the model calls too close
(``EXPECT_EITHER``) are not waited for, and output 1 drains up to 1,600
words at six cycles a word, so a close call admitted late can still sit in
its queue when the counters are read. The count of refused fragments took every
fragment that had not come out complete, including those.

A monitor on ``u_port0.u_admission`` in a scratch copy of the bench (not
committed), together with the bench's ``+model_log`` list, gives the seed 6
trace of input 0:

.. code-block:: text

   trace cycle 20904: port0 head refused, data 60001928, counter2 0
   trace cycle 20905: port0 head_discarded pulse, counter2 0
   trace cycle 21424: port0 head accepted, data 60001a28
   sent: fragment 0.50 (dest 1, 40 words, monitoring) cycles 20852..21092, 0 words out from cycle -1, EXPECT_EITHER (admission too close to call)
   sent: fragment 0.52 (dest 1, 40 words, monitoring) cycles 21344..21578, 40 words out from cycle 27573, EXPECT_EITHER (admission too close to call)

Head ``60001928`` is fragment 0.50, refused in the judgement's issue state,
so ``head_discarded`` pulses once and counter 2 becomes 1. Head
``60001a28`` is fragment 0.52, which was accepted. Its first word left
output 1 at cycle 27573 and its tail 39 words later, about cycle 27807, but
the bench counted input 0's refused fragments at cycle 27594. The
interface counts only fragments discarded at their head (malformed, no
room, over threshold) in counter 2, so 1 is the correct value. Seeds 8 and
16 fail the same way, with fragment 0.52 first out at cycles 27571 and
27567 and the count taken at 27592 and 27572.

Fix
---

After the drain the phase now waits until no output word has come for 200
cycles (``wait_outputs_idle``, at most 8,000 cycles), and only then counts a
fragment that is not complete as refused. The check itself is unchanged and
still exact. The wait adds 230 to 400 cycles to the run (at seed 6 the run
now ends at cycle 28197 instead of 27813). ``deep/bench.patch`` was
regenerated at the new line numbers with its hunks unchanged, and applies
without offsets. ``eco/status_read.patch`` still applies with offsets and
was not changed.

``make sim-run-N SIM_SEED=S`` seeded only the simulator's start state, so
every such run drew the traffic of seed 1 and seed 6 did not fail through
it. The runs below therefore started the bench directly with
``+seed=S +verilator+seed+S``. ``tools/sim.mk`` now passes ``SIM_SEED`` to
``+seed`` too, and ``make sim-run-6 SIM_SEED=S`` for S from 1 to 20 passed
on the fixed bench.

Results
-------

``test=admission`` alone, seeds 1 to 20, before at ``1e54c6f`` and after at
``91efcd0`` (the derivative's bench patch as regenerated in ``397ce26``):

.. list-table::
   :header-rows: 1

   * - sources
     - failing before
     - failing after
   * - release 1.0 (``rtl/``, ``tb/``)
     - 6, 8, 16
     - none
   * - release 1.1 (``eco/status_read.patch``)
     - 6, 8, 16
     - none
   * - derivative (``make deep-source``)
     - none
     - none

The derivative passed before as well because its bench writes ``k_norm`` 5
and ``k_mon`` 6 in this phase, but its check had the same flaw. The fixed
check was seen to fail on two mutated chips, built from scratch copies of
``rtl/`` at seed 1 and seed 6:

.. list-table::
   :header-rows: 1

   * - mutant
     - seed 1
     - seed 6
   * - ``head_discarded`` not connected to counter 2
     - fails, 4 errors (``counter 2 of input 0 is 0, the model has 2 to 2``)
     - fails, 4 errors (``counter 2 of input 0 is 0, the model has 1 to 1``)
   * - counter 2 stops at 1
     - fails, 2 errors (``counter 2 of input 0 is 1, the model has 2 to 2``)
     - fails, 1 error (``counter 2 of input 1 is 1, the model has 2 to 2``)

The whole release bench passed at seed 1 after the change (``make
sim-bench``, 11.7 s for ``test=admission``).

Not run
-------

The other tests were not run at seeds other than 1, and release 1.1's and
the derivative's whole benches (with ``test=status`` and ``test=hotspot``)
were not run after the change. Sign-off's mutants, the four-state
simulator and gate-level simulation were not run. Seeds above 20 were not
tried.
