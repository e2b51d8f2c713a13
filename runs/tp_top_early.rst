==============================================
Top Early Sign-off on the Placed Database
==============================================

The placed top (``build/tp_top/7_dpl.odb``, run tp_top_place_3) was given to
``signoff run signoff/tp_top.toml --early``. Both partitions stood as their
abstracts from their placed databases.

Result
======

The project's configuration stopped before any timing check, since it names
no view of the partitions.

.. code-block:: text

   ERROR placement    0 of 1 items passed, 1 s
           error run: the layout holds macros with no [[macro]] entry: tp_alloc, tp_slice

A scratch configuration under ``build/`` added a ``[[macro]]`` entry for each
partition (its LEF and the slow, typical and fast Liberty). With it, lock,
placement, constrained and exceptions passed, and sdc failed on ports that
the locked limits give no entry in a mode.

.. code-block:: text

   FAIL  sdc          13 of 21 items passed, 21 s
           fail input_delay/shift: apb_paddr[0], ... no [[timing.port]] gives input_ns
           fail driver/func: clk, pclk, presetn and 11 more: driven by BUFx2_ASAP7_75t_R,
                and no [[timing.port]] gives its driver

Leaving those ports without delay or driver fails constrained instead
(``input_delay/shift: 500 inputs have no set_input_delay``,
``driver/func: no set_driving_cell``), so the SDC keeps every port
constrained in every mode. A copy of the limits with one ``name = "*"``
entry first (input and output ``[0.0, 0.0]`` ns, ``BUFx2_ASAP7_75t_R``,
4 fF) gave the best verdict an early run can give.

The outcomes are listed in the next table.

========================================== ======== =========== ============ =====
Configuration                              Lock     Constrained Exceptions   SDC
========================================== ======== =========== ============ =====
Project's, as committed                    pass     error       error        error
With partition views                       pass     pass        pass         fail
With partition views and a ``*`` port      (copy)   pass        pass         pass 
========================================== ======== =========== ============ =====

Open
====

The four scan multicycle paths match no path until the chains are
stitched. The reset pins are timed by their bound alone. Slack, clock
latencies and reference pins are judged only by a whole run.
