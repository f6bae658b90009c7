======================
First top placement
======================

The top was placed with views of the lane written from its 16-rule placed database (ideal clocks,
estimated wires), since the lane's routed views did not exist yet. The die was 3893.28 x 2434.32 um
(1.599:1), the spine 143.64 um tall and both channels 39.84 um wide, with u_lane0 to u_lane3 at R0, MY,
MX and R180.

- WNS -0.093 ns and TNS -0.396 ns at the slow corner, worst hold +0.323 ns, which is within the 5% of
  the period (-0.42 ns) asked of a trial netlist.
- The worst paths ran from ``u_merge.count_q`` to ``match_data_q`` and its skid register, 26 cells deep,
  and from the core reset synchronizer to ``u_lane0/rst_n`` through 27 buffers.
- The trial global route overflowed by 151 tracks, 3.5% of the die over capacity, where the channel
  meets the spine.
- 80 slew violations sat at the lane outputs (``rec_data``, ``rec_valid``, ``cfg_rdata``), whose
  drivers were too weak for the top's wires.

The next run takes the lane's own views and buffers every lane port, and reads the congestion map
where the channel meets the spine before routing.
