==============================
Verification: mends and limits
==============================

This page lists the RTL changes made after the RTL freeze with the bench tests that show them, and the
known limits of the bench, the mutant draw and the flow. The README gives the sign-off status; the run
records in ``runs/`` give the figures of each layout.

RTL after the freeze
====================

The RTL was frozen at commit 942ee08. Changes since then, each with a reason from a report or a review:
6ba90a5 (a fifth copy of the slot-2 entry's read fields, run P9b), cfd33dd (the same copy rewritten so that
Icarus compiles it), 037eb1d (SPEC-8) and the seven mends below. Each of the first six has a bench test that
fails on the RTL before it and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 24

   * - Unit
     - Mend
     - Commit
     - Bench test
   * - Editor, hold buffer
     - a row write goes ahead of a read while its 4-pair queue holds 3 pairs or more, so the queue no
       longer overflows while the buffer drains
     - a93d363
     - hold_drain
   * - Editor, decisions
     - a decision that arrives after its frame's SOF has passed is dropped, so it no longer blocks the
       decisions of the frames behind it
     - 36395f0
     - late_decision
   * - Parser
     - a pair ends up to two frames, and each raises its own EV_CRC_ERROR
     - cc097ca
     - parser_pair_ends
   * - Configuration
     - a table, counter, clear or injection command is answered one fab cycle after the core side looks
       done, so that a core reset during it gives CORE_RESET
     - c533bd4
     - reads_across_reset
   * - Elastic buffers
     - HOLD also ends after 14 cycles, and a side in RUN whose copy of the other run flag is low zeroes its
       pointer, so a side reset alone never leaves a buffer dead from a power-up state
     - 0bcf437, 73657f5
     - buffer_power_up; buffer_reset_bound for the reset bound; transmit_power_up for the transmit
       reset alone
   * - Editor, hold buffer
     - the read-side copy of a block's flags is dropped when the reader leaves that block, so a block's
       rows are never read with the flags of its previous round
     - 7b1b3a2
     - hold_block_flags (BA hold released at its own EOF, 160 frames of 109 words behind it at line rate
       with two fill words, rxb_clk 100 ppm slow and tx_clk 100 ppm fast, two rounds)
   * - Editor, hold buffer
     - the write side's flags serve a read only while the rows in the buffer end inside the reader's
       block, since the block number alone does not give the writer's round
     - 6285599
     - none: the case needs the reader stalled for about 194 row writes, which only a stopped tx_clk
       outside reset gives (a unit-level simulation of the editor, not committed, showed 23 of 1,036
       words wrong before the change and none after)

Limits of the bench
===================

- buffer_power_up reaches its dead start state through Verilator's seeded power-up values (seed 304,
  chosen from a scan of seeds 1 to 600 on this RTL and bench, in which 9 seeds left a buffer dead before
  the mends), so a change to the RTL or the bench can move that state and the test would still pass
  without reaching it.
- transmit_power_up (commit b8750a1) resets the transmit side alone from a seeded power-up state (seed
  304) and checks that both directions pass frames within the port-to-port bound. On the RTL before the
  mends (e7f450e) it fails at seed 304, but the same way with the transmit reset left out, and in seeds 1
  to 400 no start state was left dead by the transmit reset alone, so the transmit-reset-alone case of the
  handshake defect is not reached by any bench test (by reasoning the seeded start cannot reach it: the
  core reset that must come first puts the core side in HOLD or ZERO).
- From some power-up states the assertion on ``event_lost`` in fcj_jam.sv fires in the two core cycles
  before the core reset reaches the jam engine (seed 2262 in the coverage build; 117 of seeds 1 to 400 in
  transmit_power_up), and seed 257 trips an assertion in fcj_context.sv at 2 ns.
- late_decision checks that rewrites are kept; a lost hold on a lone frame is not told apart by the
  reference model.
- hold_block_flags reached its failing case in the first round from each of 20 seeds on the editor of
  4f207a1, but it depends on the order of row turns, so a change to the editor can move the case out of
  reach while the test still passes. After a merged frame the stream check stays one frame out of step,
  so every later frame of that direction counts as an error.
- parser_pair_ends sends an SOF and an EOF in one pair, not an SOF in both lanes.
- The reference model fails a parser event whose data sets a bit outside the fields that the interface
  names for its code, and parser_pair_ends checks the whole data of its second frame's EV_CRC_ERROR. The
  fault that sets bit 12 of that data (tests/cases/faults/parser_event_detail.patch) is planted by
  sign-off's faults check, which ``make test`` runs, and the bench fails on it (``signoff run --only
  faults``: pass, commit 630ddc7). The unnamed data bits of the events of the other sources are not
  checked.
- The specification's reset section says that while one side's clock is stopped the other side stays in
  reset. By a reading of the RTL that is not so when tx_clk stops after both sides of a transmit buffer
  have reached RUN: the core side stays in RUN and the editor's hold buffer fills. No bench test covers
  it; by the interface, tx_clk runs throughout.

Mutants
=======

``signoff run --only mutants`` on commit b8750a1 caught 29 of 30 in the draw over all modules and 18 of 20
in the control draw (both bars met).

- Survivor 91 (``fcj_elastic_reset.sv:72``, the ZERO load of a side in reset stuck at 0) is caught by
  buffer_reset_bound (commit 508c347), which sends a frame on the fifth write-clock edge after a receive
  reset and requires it whole within the bound.
- Survivor 105 (``fcj_config.sv:431``, ``core_running`` stuck at 1 in the counter-read wait state) stays a
  survivor with no test. In the mutated netlist it changes only the next value of the response's second
  word in that state, while the state, the beat count and the CORE_RESET header keep the unmutated
  condition, so the response is the one-beat CORE_RESET that the interface asks for; the changed word
  reaches ``evt_tdata`` only while ``evt_tvalid`` is 0, which the interface leaves undefined. That
  argument comes from reading the mutated netlist, not from a proof or a simulation.
- Two are argued equivalent: ``u_counters.push`` with ``!clearing`` stuck at 1 only differs when a counter
  update arrives during the counters' clear after a core reset, and the context engine accepts no lookup
  until its own clear, which ends on the same edge; ``u_context.event_count[2]`` is set only with four
  events queued, and the accepted lookups of both directions raise at most three in any window.

Limits of the flow
==================

- Runs repeat only on one machine, if at all. Two runs of commit d9714a3 at eight threads on two machines
  parted at the global route (53 against 52 split scan nets) and the first route (setup -111.3 against
  -123.5 ps); runs R20 and R21 of the same stage inputs on two machines parted at the first route (615
  against 616 setup endpoints). The cause has not been traced.
- The scan-tree split leaves a net whose loads stand apart to the timing ECO's electrical repair, which
  sizes by the estimate (run R10: 317.2 ps on the first route, 247.0 ps after the ECO).
- The shift-mode checks and the shift-mode Liberty models free scan_en (scripts/load_final.tcl,
  flow/views.tcl, and the flow's tree stage and ECO): with scan_en held at 1, OpenSTA passes no clock edge
  through the clock gates and would leave the gated registers untimed. scripts/check_models.tcl fails a
  model that lacks an arc on a scan, link or stream port (run M1).
- The final-route ECO's repair session (flow/final_repair.tcl) has not yet completed inside ``make
  signoff``. Run E10 ran it on a first route; run R22 stopped it four times on faults of the script, each
  mended. Its two retry loops, for RSZ-0074 and DRT-1231, were tried against faked tool errors and, for
  DRT-1231, against R22's database and log, but have not yet carried a repair to its end.
