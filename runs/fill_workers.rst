=====================
Fill stage on 8 cores
=====================

On a machine of 8 cores and 23.5 GiB, a whole ``make signoff`` of 3eea919 did not end. The top's fill
stage wrote the filled GDS and started its density pass, four workers at once, one a layer. The kernel's
out-of-memory killer ended one of them, and the stage's parent and its other workers then slept with no
processor time, so make never returned.

Reproduction
============

We ran the fill stage of 3eea919 by hand on the top's unfilled GDS of the same layouts, on cores 0 to 7
and in a memory cgroup limited to 23.5 GiB, with the stage's default of four workers. The fill pass
finished, and the cgroup's killer ended one density worker about 1.5 minutes into the density pass:

.. code-block:: text

   Memory cgroup out of memory: Killed process 19646 (python3) total-vm:7335900kB, anon-rss:6558648kB

The pool put a new worker in its place, but the killed worker's layer was lost. Once the other layers were
done, the parent and all four workers slept, and their processor times stood still for over three
minutes until we ended the process group.

Cause
=====

* A ``multiprocessing.Pool`` does not notice a worker that dies. The task that it held is lost, and
  ``imap`` waits for its result forever. Both passes of the stage were built on such a pool.
* Each density job gathered every shape of its layer over the whole block, the four lanes flattened in,
  into one region, and four such jobs ran at once. The stage of 3eea919 with a single worker, run by hand
  on the top (one core, no memory limit), took 12 min 25 s and held 13.4 GB in its largest process.

Fix
===

a25b084 changes ``flow/lib/fill.py`` at both levels and in the ECO stages, which share it.

* Each job of either pass runs in a forked process of its own and returns its result over a pipe of its
  own. A worker that ends without a result stops the stage at once with a non-zero exit and a message that
  names the layer and the signal, and the other workers are ended.
* The density pass cuts the outline along every window edge and measures each layer piece by piece, a
  column of pieces a job. Every 800 um window is a whole number of pieces, so the sums give the same global
  and window figures as before, and no process holds a whole layer flat.

1929997 then makes the workers daemons. With plain children, an error in the stage's own process while
workers still held results left it waiting at exit for workers blocked on a full pipe. On the self-test's
small layout, a copy of the stage whose wait for results raises an error after 3 s had not ended after
40 s with plain children, and ended with exit code 1 after 3 s with daemons.

Self-test
=========

``make fill-selftest`` (in CI and in ``make signoff-selftest``) runs the stage with two workers on a small
layout of its own: once whole, once with the fill worker of Metal2 killed by SIGKILL, and once with a
density worker of Metal1 killed. A killed case passes only on a non-zero exit within 60 s and a message
that names the layer. On a25b084:

.. code-block:: text

   PASS: complete: exit code 0 in 0.9 s, with the density report
   PASS: fill_worker_killed: exit code 1 in 0.2 s (fill: the fill worker for Metal2 was ended by signal 9 before giving its result)
   PASS: density_worker_killed: exit code 1 in 0.8 s (fill: the density worker for Metal1 was ended by signal 9 before giving its result)

The same test against the stage of 3eea919:

.. code-block:: text

   PASS: complete: exit code 0 in 0.8 s, with the density report
   FAIL: fill_worker_killed: the stage had not ended after 60 s
   FAIL: density_worker_killed: the stage had not ended after 60 s

The two versions' whole cases gave the same report byte for byte, and layouts that differ only in the
GDS time stamps.

Results
=======

On the unfilled layouts of 3eea919, on cores 0 to 7 under the 23.5 GiB limit:

==================================  ========================  ========================
Figure                              3eea919                   a25b084
==================================  ========================  ========================
top fill stage, four workers        no end, one worker        2 min 13 s
                                    killed
most resident at once, top stage    23.5 GiB, the limit       1.41 GB
largest process, top stage          13.4 GB (one worker)      0.66 GB
lane fill stage, four workers       1 min 20 s                1 min 3 s
largest process, lane stage         3.12 GB                   0.77 GB
==================================  ========================  ========================

The old stage's single-worker figure (13.4 GB) and its lane run (cores 8 to 11) ran without the memory
limit. The new stage's filled GDS of both levels equals the old one in content (KLayout's layout
comparison), and both density reports are equal byte for byte.

Whole run
=========

``make signoff`` on a clean clone, with ``build/`` linked to an empty folder, on cores 0 to 7 and in a
memory cgroup of 23.5 GiB, ran to its summary at both commits. The final run, at 1929997:

.. code-block:: text

   dse_lane  SIGNOFF PASS dse_lane: 31 passed; not applicable: frozen, levels, faults
   dse_top   PASS  drc          3 of 3 items passed, 1667 s
   dse_top   SIGNOFF PASS dse_top: 32 passed; not applicable: frozen, faults
   18 of 18 passed

=====================================  ==================  ==================
Figure                                 a25b084             1929997
=====================================  ==================  ==================
summary rows passed                    18 of 18            18 of 18
whole run                              51 min 18 s         48 min 54 s
top fill stage                         2 min 14 s          2 min 9 s
lane fill stage                        1 min 5 s           1 min 4 s
most resident at once                  13.09 GB            13.62 GB
processes ended by the cgroup          none                none
=====================================  ==================  ==================

The most resident memory is sampled every 2 s and fell both times eight to ten minutes into the top's
sign-off run. Both runs' DEFs equal the record run's byte for byte (lane sha256 ef1950813d0b, top
e463381883ca), their GDS of both levels equals the one of the plain run at 5504f7f in content, and their
density reports equal that run's byte for byte. Every figure of both levels' sign-off reports equals that
run's, run times aside (top setup +0.419 ns, hold +0.151 ns, 153.73 mW; lane +0.353 ns, +0.132 ns,
33.40 mW).

``make signoff-selftest`` on the layouts of the a25b084 run caught every case, and the fill stage's three
cases passed in it.

Not run
=======

* The stage on a machine with less memory than 23.5 GiB, or with fewer than 8 cores.
* A worker that stalls without ending. The stage sets no time limit on its workers, so such a worker would
  still hold the run.
* A whole run with ``--record``. The layouts are the record run's, so ``runs/signoff.csv`` stands.
