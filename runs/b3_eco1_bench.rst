B3: bench for release 1.1
=========================

Release 1.1 answers ERROR to a write of ``BEAM_MAX``, ``MAX_ACTIVE`` or ``BIN_SHIFT`` while run is set, and its ID reads 0x02 in bits 7:0. The bench change is ``eco/tb.patch``, which ``make eco1-src`` applies to the copy in ``build/eco1/src`` together with the RTL patch. The model (``model/lmla_model.py``) takes the frame settings as plain values and has no register port, so it needs no change.

What changed in the bench
-------------------------

The register model follows 1.1. ``ID_VALUE`` is 0x4C4D0002, and every run compares ID bits 7:0 with it in ``bring_up``. ``apply_register_write`` leaves the three settings alone while ``cfg_run`` is set. Each bus command records whether run is set when the core domain carries it out, and a write of one of the three with run set must get ERROR. The one exception is the core-reset window in which the 1.0 bench accepts either answer for any core-domain access (``core_rst_n`` low at some point from 6 fabric cycles before the access starts until it ends). There such a write may also get OKAY. A fabric reset does not widen the window for these writes, and a core reset longer than 6 fabric cycles that falls at least 6 fabric cycles before the access ends still requires ERROR, as in 1.0. The ERROR must follow a crossing (4 to 6 wait states, then the first ERROR cycle), and a decode ERROR must come without wait states.

The frames runs wrote the settings between frames with run set, which 1.1 refuses. From the second frame on, each frame now writes the three settings while its words are in flight, with values that would move the beam (``BEAM_MAX`` 3000 to 9000, ``MAX_ACTIVE`` 4 or 0xFFFFFF, ``BIN_SHIFT`` 0 or 31), and expects ERROR and the old value on the read that follows. Every second frame also writes a new ``BEAM_INIT``, which is taken but waits for the next start. After frames 1, 3, 5, 7 and 9 the bench waits for the close, checks ``STATUS`` and ``BEAM``, clears run, polls until idle, loads new settings, reads them back and sets run again, which restarts the frame count and the beam. The five settings of 1.0 (``MAX_ACTIVE`` 0xFFFFFF with shift 9, 4 with shift 12, ``BEAM_MAX`` 3000 to 9000 with shift 11, shift 0, and 10 with shift 31) are applied this way, and each one now governs two closes. In 1.0 the last of them was written after the twelfth frame and never reached a close. The random setting that 1.0 applied after frame 1 is dropped to make room. The run ends with 12 frames closed in all and 2 since the last start.

The ahb run gained these steps:

- read after write of all ones, zero and a random word for ``BEAM_MAX`` and ``BIN_SHIFT``, as for ``MAX_ACTIVE``
- every wrong size, the misaligned addresses 0x0000E, 0x00011 and 0x00016, 0x00024 and writes to ``STATUS``, ``BEAM`` and ``ID``, once with run clear and once with run set
- with run set and no traffic, each setting written with its complement and with the value it holds, each followed by a read
- a refused ``MAX_ACTIVE`` write followed at once by ``STATUS`` and ``MAX_ACTIVE`` reads
- ``CTRL`` written with 1 and with all ones, ``BEAM_INIT`` and ``RMIN_COPY`` written, all with run set and answered OKAY. ``BEAM`` keeps its value until run is cleared and then reads the new ``BEAM_INIT``
- each setting written in the transfer right after the write that sets run (ERROR in every case)
- a refused setting write in each of the six table attempts during traffic, between the table read and the ``STATUS`` read, and every register read during traffic
- a second ``CTRL`` write of 1 after a closed frame, which must keep the frame count
- each setting written in the transfer right after the write that clears run, with results held back, answered OKAY while ``STATUS.idle`` still reads 0 and a table write is still refused
- ID compared with 0x4C4D1F02

The reset runs gained a fifth kind of crossing access, a write of one of the three settings with run set, at every moment from the address phase to the answer. The bench then reads the setting back, whatever the answer was. After a fabric reset it must read its old value, and after a core reset its reset value, so the write must not have been carried out in either case. ``resume_after_core_reset`` then checks every register as before. The access in the first fabric cycle after a reset can now also be a ``BIN_SHIFT`` write. After a core reset it may get either answer and is followed in the model when it is answered OKAY, and after a fabric reset with run set it must get ERROR.

Runs
----

.. list-table::
   :header-rows: 1

   * - bench
     - RTL
     - lock
     - design
     - bench runs passing
   * - 1.0
     - 1.0 (``signoff/lmla.toml``)
     - not run
     - 14 of 14
     - 12 of 12, 29 s
   * - 1.0
     - 1.1 (scratch build)
     - not run
     - not run
     - 0 of 12
   * - 1.1
     - 1.0 (scratch build)
     - not run
     - not run
     - 0 of 12
   * - 1.1, first version
     - 1.1 (``signoff/lmla_eco1.toml``)
     - 2 of 2
     - 14 of 14
     - 11 of 12, 29 s
   * - 1.1
     - 1.1 (``signoff/lmla_eco1.toml``)
     - 2 of 2
     - 14 of 14
     - 12 of 12, 32 s

The figures of the 1.1 bench on the 1.1 RTL are unchanged (sustained rate 2.882, peak rate 4, latency 10 cycles). The twelve runs of the final bench, each ending ``BENCH PASS``:

.. list-table::
   :header-rows: 1

   * - run
     - simulated time
   * - ``workload`` seeds 1, 2 (hclk phase 0.3 ns), 3 (hclk 2.51 ns)
     - 26, 27, 27 us
   * - ``peak`` seed 1
     - 23 us
   * - ``backpressure`` seed 1
     - 30 us
   * - ``frames`` seeds 1, 2 (hclk 2.49 ns), 3
     - 26, 26, 26 us
   * - ``ahb`` seed 1
     - 56 us
   * - ``reset_core`` seed 1
     - 39 us
   * - ``reset_fabric`` seed 2
     - 35 us
   * - ``reset_both`` seed 3 (hclk 2.52 ns)
     - 41 us

The scratch builds use the Verilator options of the sign-off bench on scratch copies of the RTL outside the project.

On the 1.0 RTL every run of the 1.1 bench stops at ID, and the frames runs also show the taken writes::

    ERROR 100.419 ns: ID reads 4c4d1f01
    ERROR 21362.919 ns: write 0000c (size 2) got OKAY, expected ERROR
    ERROR 21362.919 ns: register 0000c reads 00001961 after a write of 00001961 with run set, expected 01ffffff

Refused write across a core reset
---------------------------------

The first version of the bench failed ``reset_core`` on the 1.1 RTL at one moment of the new access kind::

    ERROR 28295.419 ns: write 0000c (size 2) got OKAY, expected ERROR

The core domain did refuse this write (``rsp_error`` high in ``STATE_EXECUTE`` with run at 1), and ``BEAM_MAX`` read its reset value afterwards, so nothing was written. The answer was lost on its way back. ``core_rst_n`` fell 3 ns after the core domain answered, and at the third core edge after that the retimed reset reached the bridge's core side. The bridge's answer registers load on every edge of their gated clock, and the gate opens during reset, so ``rsp_error_q`` took the idle 0 just before the fabric edge at which the slave took the answer. The slave therefore answered OKAY. This is the 1.0 bridge, which the 1.0 bench already allows for every core-domain access near a core reset, and the ECO keeps it.

The interface now states this case in its own row of "Where requests meet", and the design review records it as E9. A write to ``BEAM_MAX``, ``MAX_ACTIVE`` or ``BIN_SHIFT`` with run set that meets a core reset is answered ERROR, or OKAY if the reset came while the core domain was answering. The write is never carried out, and the registers read their reset values afterwards. The bench follows that row. It takes the 1.0 window of ``core_verdict`` with the fabric resets left out (a new argument, ``with_fabric``, which is 1 for every other caller), accepts either answer inside it and requires ERROR outside it. The read-back after the reset case covers both answers.

To see the rule at work we ran an instrumented copy of the bench with the final rule, which prints the answer and the verdict of every locked write that meets a reset, on a scratch build of the 1.1 RTL. The copy has the same checks. Over ``reset_core`` seeds 1 to 4, ``reset_fabric`` seed 2 and ``reset_both`` seed 3 (59 such writes):

.. list-table::
   :header-rows: 1

   * - resets
     - inside the core window
     - outside it
   * - core only
     - 28 ERROR, 3 OKAY
     - 9 ERROR
   * - fabric only
     - none
     - 2 ERROR, 8 no answer
   * - both
     - none
     - 1 ERROR, 8 no answer

The three OKAY answers came at moment 3 of the crossing in seeds 1, 3 and 4, with ``core_rst_n`` falling 5.5 to 5.7 ns before the slave finished the transfer. In seed 2 the reset fell 7.4 ns before the end at the same moment, and the answer was ERROR. Every one of the 59 settings read back as required. A scratch build of the final bench ran ``reset_core`` with seeds 2, 3 and 4, outside the twelve, and all three passed.

Checks seen to fail
-------------------

Each new check was run against a scratch copy of the RTL with one fault:

.. list-table::
   :header-rows: 1

   * - fault
     - first runs to fail
   * - 1.0 RTL (ID 0x01, no lock)
     - all twelve, at ID
   * - ID 0x02, no lock
     - frames, ahb and the three reset runs
   * - ID 0x02, lock on ``BEAM_MAX`` and ``MAX_ACTIVE`` only
     - frames (``BIN_SHIFT`` written with run set)
   * - lock from ``!idle`` instead of run
     - ahb (writes with run set and the lanes idle), frames seed 1
   * - lock from ``run || !idle``
     - ahb (write right after the clear, with results held)
   * - lock also on ``BEAM_INIT``
     - frames, ahb and the three reset runs
   * - ERROR answered but the register written
     - frames (old value on read-back, then wrong prune flags)
   * - write refused but OKAY answered
     - frames
   * - reads of the three settings refused with run set
     - frames

The wait-state checks were shown to fire by tightening their bounds in a scratch copy of the bench (decode ERROR after exactly one wait state, refused write after exactly 6).

The window rule and the read-back after a reset were checked against two more faults, with the three reset runs:

.. list-table::
   :header-rows: 1

   * - fault
     - result
   * - refused write answered OKAY
     - ``reset_core`` fails 4 times outside the core window (``write 00014 (size 2) got OKAY, expected ERROR``), ``reset_fabric`` 8 times and ``reset_both`` twice
   * - the same, with the bench taking the full 1.0 window, fabric resets included
     - ``reset_fabric`` fails only 3 times, so 5 of its OKAY answers fall in fabric-reset windows that the final bench does not allow
   * - the three settings reset only by the first reset after power-up
     - ``reset_core`` and ``reset_both`` fail, including ``register 0000c reads 00003624 after a write of ffffc9db with run set across a reset (no answer), expected 01ffffff``

Mutants and coverage
--------------------

``signoff run signoff/lmla_eco1.toml -j 4 --only mutants,coverage`` on the final bench and the 1.1 RTL::

    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - 1.1
   * - mutants, all modules
     - 26 of 30
     - 29 of 30 (96.7%), one more proved equivalent
   * - mutants, control logic
     - 14 of 20
     - 17 of 20 (85.0%)
   * - lines covered
     - 90%
     - 532 of 535 (99.4%)
   * - branches covered
     - 90%
     - 204 of 207 (98.6%)

The lines and branches left uncovered are the ``KIND_ERROR`` case of the slave's answer (``lmla_ahb_slave.sv`` lines 99 and 100), the wait for ``req_valid`` in ``STATE_IDLE`` of the configuration block (line 120) and the ``default`` of its register write (line 200). Mutant 108, the ``BEAM_MAX`` term of ``locked`` stuck at 0, is caught by ``frames`` seed 3.

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - change
     - why it survives
   * - 24
     - ``lmla_crossbar.sv:187``
     - bit 1 of ``k - first_lane_q`` stuck at 0 in ``ahead[2][1]``
     - equivalent, see below
   * - 96
     - ``lmla_crossbar.sv:109``
     - ``g_window[3].valid[3]`` stuck at 0
     - as in B2: the credits never let a word arrive at a full window
   * - 106
     - ``lmla_sync.sv:13``
     - ``sync_q`` of the bridge's request synchronizer loses its reset
     - as in B2: the one-cycle difference falls while the configuration block is in reset, and the next request captures its registers again
   * - 107
     - ``lmla_config.sv:80``
     - ``addr_q`` loads on every edge of its gated clock
     - as in B2: ``req_addr`` is held while the gated clock runs. ``locked`` reads ``addr_q`` only in ``STATE_EXECUTE``, where it holds the request's address

Mutant 24 is new in this draw, and no test can catch it. The stuck bit belongs to the subtraction for lane 1 in the comparison that decides whether lane 1 goes before lane 2. Lane 1's rotated position only has bit 1 set when it is 2 or 3, and lane 2's position is then 3 or 0. With position 2 against 3 the comparison is true either way (0 < 3 with the mutant), and with 3 against 0 it is false either way (1 < 0), so ``ahead[2][1]`` is the same for all four values of ``first_lane_q``. The prover stopped at its CPU limit without a result, while its twin on the ``l`` side (26, ``ahead[1][1]``) was proved equivalent.

Not run
-------

Gate-level simulation and every layout check were not run on this change. Survivors 96, 106 and 107 rest on the reasons of B2 and were not proved, and 24 rests on the four-case argument above. The case of a setting write in the first cycles after a core reset is judged as either answer, as for 1.0, and was drawn in the reset runs but not forced. The seeds outside the twelve and the faults were run on scratch builds with the Verilator options of the sign-off bench.
