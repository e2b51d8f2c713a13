=====================================
Counter Read through the Clear Sweep
=====================================

.. sectnum::

Fault
=====

In ``rtl/tp_alloc.sv`` the register read's wait count advances only once the
clear sweep has ended:

::

    end else if (clear_done && read_wait != READ_PATIENCE) begin

With ``&&`` made ``||`` the count also advances during the clear. A counter
read that reaches the allocator during the clear has then used its 32 cycles
by the time the clear ends, and takes its lane at the first edge after the
clear even when an event arrives there. The specification starts the 32
cycles only when the clear has ended (Chaudiere-TP Specification, section
Port priority; interface case C7). Of the top-level testbench's runs, only
clear_read has a counter read waiting in the clear beside traffic on its
lane.

Test
====

Run clear_read of the top-level testbench (``tests/gen_cases.py``, function
``clear_read``) sends one page of device 0 on port 0, lane 0, at every edge
from edge 136 to edge 555, so that counter lane 0 has an event at every edge
from edge 145 and word (device 0, position 0) counts one event an edge from
edge 146. At edge 100, after the ready flag is back, the script reads that
word's read count. The read reaches the allocator during the clear. It must
return a count between:

- the model's count after edge 287. The clear takes at least 256 cycles from
  the allocator's release, which is not before edge 0, and the read then
  waits 32 edges with an event at each, so it takes the port at edge 288 or
  later and returns at least the count of every event before it (142);
- the model's count at the end of the read's window, edge 456 (311).

After the traffic the run reads LOST_EVENT_COUNT of lane 0 (one event lost to
the read) and checks that counted plus lost equals the events sent on lane 0.

The run is a thirteenth run of the top-level testbench, and sign-off's bench
takes twelve. It is therefore an ``[[extra_bench]]`` of the sign-off
configurations of ``tp_top`` and ``tp_alloc``, which sign-off uses for the
mutant and coverage checks and not at a release run, and ``make bench-extra``
(in ``make ci``) runs it on the RTL at its ``WAYS``. The same two
configurations hold the fault as a ``[[fault]]`` entry
(``tests/cases/faults/clear_wait.patch``), which ``make faults`` (in ``make
ci``) plants with sign-off's faults check.

Runs
====

All on the RTL of this change, at 16 ways unless named.

========================================== ==================================================================
Run                                        Result
========================================== ==================================================================
clear_read on the RTL                      BENCH PASS
clear_read with the fault                  BENCH FAIL: "read of 0x2000 against a busy lane returned 114,
                                           outside 142 to 311"; the sums and the lost count still pass
clear_read at 12 ways, RTL and fault       BENCH PASS, and the same failure (114, outside 142 to 311)
``make faults``                            tp_top and tp_alloc: faults check passed, "the command exited
                                           with 2 and printed 'against a busy lane returned'"
``make bench-ways``                        14 of 14 runs pass, clear_read among them
sign-off mutants and coverage, tp_top      29 of 30 and 19 of 20 caught; lines 99.0%, branches 97.0%, as
                                           before: the draw does not hold the fault
sign-off mutants and coverage, tp_alloc    28 of 30 and 18 of 20 caught; lines 98.5%, branches 96.6%, as
                                           before
``make bench-extra`` fed bad inputs        refused, each as NOT RUN with exit 1: a configuration with no
                                           extra run of ``tp_tb`` (that of ``tp_slice``), plusargs other than
                                           ``+test=NAME``, two configurations that list other runs, and a run
                                           with no plan in the folder
========================================== ==================================================================

With the fault the read returned 114, the count after edge 259: the read took
the port at edge 260, the first edge after the clear. By the RTL's wake count
the read takes the port at edge 292 without the fault, which would return 146;
the bench does not print a value that passes, so that figure is read from the
RTL and was not seen in a run.

Not Run
=======

The release run, gatesim and the layout checks were not run for this change,
which touches no RTL and no flow input. At a release run the extra bench does
not count, so the twelve runs of the bench would not catch this fault if the
mutant draw held it.
