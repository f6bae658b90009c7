==================================
Lane sizing by the rule count
==================================

The plan sized a lane at about 16,000 cells and left the rule count per expression (RULES) to be set
from the first synthesis, between 8 and 24. We synthesized the lane at the slow corner with the
technology LEF, registers kept one for one, and counted cells without buffers and ties (the figure
that the sign-off size check uses).

===== ======= ============ ======== ========= ==========================
RULES flops   clock gates  logic    buffers   counted (no buffers, ties)
===== ======= ============ ======== ========= ==========================
8     2,709   64           5,971    890       8,744
16    3,861   128          8,887    1,392     12,876
20    4,437   160          10,658   1,678     15,255
21    4,581   168          11,042   1,747     15,791
22    4,725   176          11,338   1,356     16,239
24    5,013   192          12,186   1,360     17,391
===== ======= ============ ======== ========= ==========================

Each rule adds about 560 cells to a lane (four expressions, 36 register bits and two compares each).
21 rules give 15,791 cells, the nearest to 16,000, so RULES is 21. The flow reads the value from the
lane RTL, so the netlist and the RTL cannot differ.

The top's own logic synthesized to 8,130 counted cells (8,898 with buffers and ties), 2,680 of them
flops, against 10,000 planned. 1,024 flops are the merge's record buffers and 288 the capture bus
stages. The planned top size in the specification is corrected to the measured figure.
