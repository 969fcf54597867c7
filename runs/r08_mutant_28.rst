==============================
r08 Mutant 28, send path proof
==============================

Mutant 28 of sign-off's draw in r05 holds the rounding valid term of one write
enable at 1 (``rtl/cre_send.sv:294``, ``u_send.round_valid_q stuck at 1`` in
``g_beat[3].write_here``). Only quarter 3 of output buffer beat 3 is affected.
That quarter and its written flag then load whenever the rounding registers
point at beat 3 and select quarter 3, with or without a row read in the
previous cycle. The RTL is unchanged (frozen at d7db934), and the mutant was
rebuilt from line 294 the way sign-off's mutated netlist has it.

The rounding registers load in every cycle. Without a read they normally hold
row 0, which selects quarter 0 or quarters 0 and 1 and never quarter 3. A core
reset in the middle of a send is the exception. It clears ``active_q`` but not
``rows_left_q``, ``entry_q`` and ``format_q``, so until the next send starts the
rounding registers name an unread row of the interrupted send. When that is row
3 of an FP8 result in beat 3, or an odd row of a BF16 result whose second beat
is beat 3, the mutant writes stale rounded data into quarter 3 of beat 3 in every
cycle, through the reset and up to the cycle after the first send. The buffer
then holds at most the beats of that first send, so beat 3 is free. Its written
flags are cleared when it is next allocated, and quarter 3 is written again
before the beat can leave. No valid beat changes.

The output register also loads in every cycle of a reset, from the beat at the
head pointer. At the first reset edge the head pointer is not yet cleared, so a
reset that arrives while the head is at beat 3, before quarter 3 is written
again, shows the stale quarter on ``m_axis_tdata[255:192]`` for one cycle. At
that point ``m_axis_tvalid`` is 0 and the core is in reset, and Otter-CRE
interface, section 7 (Resets) defines no data there. From the second reset edge
on the register loads beat 0, which is equal. The r05 statement that no output
changes is therefore not exact. The mutant changes ``m_axis_tdata`` in the first
cycle of a core reset, while ``m_axis_tvalid`` is 0. Sign-off's proof counts every
output in every cycle, so it could never have found the mutant equal. It could
only have ended with this difference, which needs two resets and several sends
between them.

Proof
=====

``scripts/mutant28/prove.sh`` builds a model of the send path (``cre_send`` with
its ``cre_round`` units) and of the mutant, with shared, unconstrained inputs,
``scan_en`` at 0, the clock gates folded into flip-flop enables and the RTL's
own assertions removed, from a start of zeros. Its two tasks, the proof and a
directed sequence, took 3 min 51 s together on one core (up to 5 min 9 s in
earlier repeats):

.. code-block:: text

   fold_gates: 172 clock gates folded into 184 flip-flops
   [prove] summary: successful proof by k-induction.
   prove: PASS after 192 s
   [reveal] summary:   failed assertion ... send_miter.sv:143.5-143.42 step 101
   reveal: FAIL after 36 s

The proof is by induction at depth 2, so it holds for every input sequence of
any length. It covers the four properties below, together with 121 invariants
that relate the two copies. These state that every register is equal except
quarter 3 of beat 3 and its flag, that a difference lies only in a free or not
yet written beat, and how the stale row after a reset limits the buffer.

.. list-table:: Properties of the send path and its mutant, checked in r08
   :header-rows: 1

   * - Property
     - Result
   * - Every output except ``m_axis_tdata`` is equal in every cycle
     - proved
   * - ``m_axis_tdata`` is equal in every cycle with ``m_axis_tvalid`` at 1
     - proved
   * - Equal ``m_axis_tdata`` stays equal across an edge without reset
     - proved
   * - ``m_axis_tdata`` is equal after two consecutive reset edges
     - proved
   * - Every output equal in every cycle, on the directed sequence below
     - fails at cycle 101

The directed sequence keeps the partial sums at 1.0 (group 0) and -3.0 (group
1), issues no rows and holds ``m_axis_tready`` at 1. It applies resets of 32
cycles at cycles 0, 50 and 100, four FP8 completions at cycles 32 to 35 and
three at cycles 82 to 84. The second reset catches the fourth result in beat 3
before its row 3 is read, and the third comes after three results have left
through beats 0 to 2. The outputs agree through cycle 100. In cycle 101
``m_axis_tdata[255:192]`` is 0 in the design and ``C4C4C4C4C4C4C4C4`` (eight
E4M3 values of -3.0) in the mutant, with ``m_axis_tvalid`` at 0.

The send path's other outputs (read enables and addresses, freed slot, next
slot and the sent count) are equal in every cycle. The rest of ``otter_cre``
therefore sees the same inputs and runs the same in both, and at the top the
mutant differs only in ``m_axis_tdata``, in the core cycle after the fourth
``clk`` edge of a reset. A reset of the minimum length at the pin holds the send
path in reset for about 30 cycles, so the difference never outlasts the reset.

.. list-table:: Mutant 28 before and after
   :header-rows: 1

   * - Question
     - r05
     - r08
   * - Outputs equal in every cycle
     - proof timed out
     - no, ``m_axis_tdata`` in the first cycle of a reset
   * - Valid beats and every other output equal
     - argued
     - proved by induction, send path
   * - Input that reveals it
     - none known
     - two core resets at set points, shown on the send path
   * - Verdict
     - survivor
     - survivor

Checks of the proof
===================

The script stops with an error on each of the inputs below:

* ``--mutation '(e == 0) && (q == 0)'``, the same fault in quarter 0 of beat 0,
  which writes while idle: the invariant on that quarter fails in cycle 1 of the
  base case, in 4 s.
* ``--mutation "1'b0"``, the design against itself: the proof passes, but the
  directed sequence changes no output, and the script fails.
* A mutated line 294 that differs from the expected text (seen once while the
  script was written, from a quoting fault): the script stops before any proof.

Not run and not covered
=======================

No bench run was added. A run could catch the mutant only by checking
``m_axis_tdata`` during a reset, against a value that the interface leaves
undefined and that depends on an older result held in the buffer. The bench
also already has the twelve runs that sign-off allows. Mutant 28 stays a
survivor, and the mutant check passes with 29 of 30 (r05).

The proof covers the send path alone, with free inputs, which allows more than
``otter_cre`` can drive. It starts from zeros, as sign-off's proof does. Any
common start state that is followed by one reset edge also meets the
invariants, but this was argued and not run. Scan shift (``scan_en`` at 1) is
not covered. The folded clock gates take the gate cell as an ideal latch. The
directed sequence was run on the send path model and not on ``otter_cre`` or in
the bench. Sign-off itself was not rerun, because no source that it reads
changed.
