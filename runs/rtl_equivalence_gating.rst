======================================
Clock gates against release 3.0's RTL
======================================

Release 3.1 gates the clocks of the rarely loaded register groups (commit cc659df): 14 gates over 735 flops
in the lane and 24 gates over 1,324 flops at the top. Each gate is a ``clock_gate`` instance with the group's
release 3.0 load condition on its enable and ``scan_en`` on its test enable, and the group's data input no
longer has a hold path. No register was added, removed or renamed.

``make rtl-equivalence`` now proves each level's synthesized netlist equal to its own RTL and to release 3.0's
RTL (commit a9f3f58), with every register paired to the register of its name. It replaces the proof of the
top alone against release 2.1's RTL, whose register copies are part of release 3.0 and need no pairing now.
The target stays in CI.

How the proof reads a clock gate
================================

Against its own RTL the netlist has the same gate cell under the same name, so the gated clocks and the gates'
pins are compared as they stand.

Against release 3.0 the equivalence checker reads each library clock gate as the enable of the flops behind
it. The cell passes the clock while its latch holds the enable or the test enable, so with ``scan_en`` held at
0 a gated flop loads in exactly the cycles where the gate's enable is 1. Release 3.0's register loads where its
hold path selects the new value. Since the registers are paired, the proof compares these two load conditions
and the loaded data register by register, and a gate whose enable differs from the old condition fails even
where no port shows it (below).

Both levels read the SRAMs and the lanes as boxes compared at their pins: the lane's five SRAMs, and the top's
four lanes.

Settings that let something off
===============================

The checker names in its verdict every setting that narrows what a pass says. The settings and their keys
are in the tools' notes (``tools/README.rst``). In plain terms:

============================================ ================= ================================================
Setting                                      Where             Reason
============================================ ================= ================================================
A clock gate stands for its flops' enable    against 3.0       That is the change under proof.
``scan_en`` held at 0                        against 3.0       ``scan_en`` opens every gate in shift, while
                                                               release 3.0's groups load only on their
                                                               condition.
``test_mode`` held at 0                      top, both jobs    The top's clears pass the test-mode multiplexer
                                                               of ``reset_sync``, which the checker does not
                                                               accept under paired registers of either
                                                               polarity. The copy of the netlist that it reads
                                                               has each of the two multiplexers replaced by its
                                                               functional input.
A register may hold its partner's complement both levels       A bit that resets to 1 is stored inverted, since
                                                               the library's flop has only a clear
                                                               (``u_records.credits_q[2]`` in the lane,
                                                               ``u_feed.seg_upper_q[0]`` at the top).
Clears from plain flops are left to timing   top, both jobs    The clears come from the last flop of a two-flop
                                                               chain, which the checker does not take for a
                                                               reset synchronizer. Timing answers for these
                                                               arcs.
The references' controls are not judged      all jobs          The references are word-level cells, whose
for their form                                                 clocks and clears are not judged for their form.
============================================ ================= ================================================

Results
=======

``make rtl-equivalence`` on release 3.1's RTL (commit cc659df) with the proof script of commit 573d190, 4 threads
a job:

========== ====================== ============= ==========
Level      Netlist against        Result        Time (s)
========== ====================== ============= ==========
dse_lane   its own RTL            equivalent    42
dse_lane   release 3.0's RTL      equivalent    90
dse_top    its own RTL            equivalent    7
dse_top    release 3.0's RTL      equivalent    7
========== ====================== ============= ==========

The whole target took 2 min 27 s with the four references, against about 6 s for the proof that it
replaces, so CI takes about two and a half minutes more. An earlier run on a less loaded machine took 35 and 83 s
for the lane. Both verdicts against release 3.0 are proofs, register by register, with the settings above
named in them, and the top's copy had its two test-mode multiplexers replaced. The checker's own lines are in
``tools/logs/equivalence_rtl_gating_pass.txt``.

=========================== ================================ ==========================================
                            Before (release 3.0)             After (release 3.1)
=========================== ================================ ==========================================
Levels                      top                              lane and top
Golden RTL                  release 2.1 (a2560c7)            release 3.0 (a9f3f58)
Registers                   free, copies paired by an edit   paired by name, each to itself
Glitch guard on controls    off                              on, as a best-effort guard
Time                        6 s                              2 min 27 s
=========================== ================================ ==========================================

Self-test
=========

``make rtl-equivalence-selftest`` spoils one gate enable of ``lane_records`` in a copy of the RTL, synthesizes
the copy and runs the lane's proof on it. Each spoiled netlist equals its own RTL, and each fails against
release 3.0.

In the first copy, queue entry 2 loads when the write pointer is at entry 3. The entry's old data then leaves
on ``rec_data``, and the proof ends with a difference at ``rec_data[0]`` after 228 s, with entry 2's gate named
as the suspect.

In the second, the record register loads on every ``step_done`` instead of on ``push``. Since ``push`` implies
``step_done``, the register still holds each pushed record in the cycle where the queue takes it, and the
difference never reaches a port. The paired registers still differ, and the proof ends after 210 s with no
answer, naming the register's clock as the suspect. No answer fails.

A wrong enable that no port can see therefore shows as no answer, not as a difference, and only a pass counts.
The self-test took 8 min 37 s and is not part of CI. The checker's lines are in
``tools/logs/equivalence_rtl_gating_spoiled.txt``.

Not covered
===========

* Shift mode. With ``scan_en`` at 1 every gate is open, and the proof says nothing about it. The scan shift
  simulation through every chain (``make signoff-scan``) covers shift on the netlist with its chains.
* The top's test mode, in which the resets come straight from the ports. ``reset_sync`` is unchanged from
  release 3.0.
* Timing of the gates' enables and the arcs from the reset synchronizers to the clears. The checker takes a
  gate as an ideal enable. ``make gate-enables`` reads setup and hold at every gate's enable, and sign-off's
  timing reads recovery and removal.
* Clock crossings at the top, which sign-off's crossing check covers.
* Netlists after synthesis. The top's clock stage copies each gate beside its clusters of eight registers,
  and this proof reads only the synthesized netlists. The placed lane's netlist is proved against its RTL by
  ``make lane-equivalence``.
