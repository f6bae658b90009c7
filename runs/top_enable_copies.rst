==============================================
Copies of the head register for capture writes
==============================================

The top writes each word of the memory stream into the capture registers of a lane pair when the stream's head
register holds a word and the pair can take it (``issue`` and ``write_pair`` in ``top_feed``). In release 2.1
that enable came from one register, ``u_feed.head_valid_q``, and reached the load enable of every capture
register: 128 data bits, 104 segment bits, 16 pair index bits and ``keep_head_lane0_q``. These registers are
placed at the lanes' capture pins, near both ends of the spine.

Path
====

Release 2.1's sign-off run (mode func, slow corner, clk at 8.333 ns) gives its worst setup paths from that
register. Its worst path::

    Startpoint: u_feed.head_valid_q$_DFF_PP0_
    Endpoint: u_feed.cap_data_q[62]$_DFFE_PP0P_
         3   286.4680    0.4504    0.4126    6.0245 ^ rebuffer2375/X (sg13g2_buf_4)
         1   351.4097    1.0912    1.0596    7.0841 ^ load_slew4124/X (sg13g2_buf_2)
         4   294.6154    0.9335    1.4474    8.5315 ^ load_slew4125/X (sg13g2_buf_2)
         1    29.4605    0.4918    0.8798    9.4113 v remap5562/Y (sg13g2_a22oi_1)
                                            0.6759   slack (MET)

The same run has ``head_valid_q`` to ``u_feed.head_data_q[22]`` at +0.709 ns, through the same enable net.
Every port budget is an absolute delay, so at 7.5 ns these paths lose 0.833 ns, which leaves -0.157 ns and
-0.124 ns. The last four stages of the first path, from the enable's buffers to the register's input mux,
take 3.8 ns: one register drives the load enables of 249 capture registers across the spine, through
slew-repair buffers with about 1 ns of slew.

Change
======

``top_feed`` keeps ``head_valid_q`` and gains 18 copies of it in the same register block, with its next state
(``head_valid_d``) and its reset. Each copy enables one group of capture registers:

=========================== ====== ======================================================= =========
Copy                        Copies Group                                                   Registers
=========================== ====== ======================================================= =========
``head_valid_lane_q[4l+0]`` 4      ``cap_data_q[l][15:0]`` of lane l                       16
``head_valid_lane_q[4l+1]`` 4      ``cap_data_q[l][31:16]``                                16
``head_valid_lane_q[4l+2]`` 4      ``cap_seg_q[l][12:0]``                                  13
``head_valid_lane_q[4l+3]`` 4      ``cap_seg_q[l][25:13]``                                 13
``head_valid_pair_q[p]``    2      ``pair_index_q[p]``, and ``keep_head_lane0_q`` for p=0  9 and 8
=========================== ====== ======================================================= =========

The rest of the enable, ``issue_ready`` (pair index above 0, or the target lanes ready) and ``upper_q``, is
joined once per lane pair as ``pair_ready``, which reaches nine groups, not 249 registers. ``head_valid_q``
reaches the capture registers only through the copies' next state. ``upper_q`` keeps a single register, since it
now reaches the capture registers through the two ``pair_ready`` signals alone.

Synthesis keeps the copies (``set_keep_registers`` in the top's synthesis script). In the synthesized netlist
each copy reaches exactly its group, through one gate, and ``head_valid_q`` reaches no capture register.

================================= ================ ================
``make top-synth``, clk 7.5 ns    Commit a2560c7   This change
================================= ================ ================
Cells                             8,920            8,935
Registers                         2,685            2,703
Area (um2)                        195,775.9        196,652.9
Synthesis estimate of slack (ns)  +0.04            +0.02
Capture registers on the net of   249              8 to 16
one enable register
================================= ================ ================

The change adds 18 flip-flops and 15 cells in all (877 um2, 0.45% of the top), since synthesis builds the
rest of the logic with three cells fewer. The estimate's latest path is in ``u_merge`` after the change and
from ``mem_valid`` to ``u_feed.skid_data_q`` before. The lanes' netlists do not change.

Proof and testbench
===================

``make rtl-equivalence`` proves the synthesized netlist equal to the new RTL, and then, with each copy paired
with ``head_valid_q``, equal to the RTL of commit a2560c7. Both jobs passed in 6 s. On RTL in which one copy
loads ``skid_valid_d`` (``make rtl-equivalence-selftest``), the second job names the copy's next state and
fails. A copy that resets to 1 is kept on its inverted output, and the pairing refuses it before any job runs.
Without the pairing the checker finds no partner for the 18 copies and gives no answer.

``signoff run --only lock,design,bench`` on this change passed lock (3 of 3), design (14 of 14) and bench
(16 of 16), with 3.75 new symbols a cycle in the sustained run.

Not checked
===========

* No layout was run on the change, so the slack at 7.5 ns after placement and sign-off is still to be read.
* Each copy now loads ``head_valid_d`` beside its lane, so that net and the path from ``mem_valid`` through
  ``accept`` now cross the spine. The memory stream's input budget of 3.55 ns at 7.5 ns must cover that path
  to the far lanes.
* The paths to ``head_data_q`` keep ``head_valid_q`` as their start, now with a far smaller load. Their slack
  at 7.5 ns is also read only after layout.
