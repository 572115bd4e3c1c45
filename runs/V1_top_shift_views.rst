V1: the top's shift-view hold misfits
=====================================

``make views-check`` on run R10's views failed on five hold figures of the
top's shift views, ``test_mode`` and ``apb_presetn`` against ``apb_pclk``,
each larger in the view than in the routed database's own timing (test_mode
hold fall at SS: view -122.54 ps, database -127.16 ps). Run V1 reproduced both
sides from R10's build in scratch sessions of the router's timer, one corner
a session as the view and port scripts run, and changed one setting at a time
on both sides. The scratch view came out byte for byte equal to R10's, and the
database tables equal to R10's.

Cause
-----

The model writer's joint-input timing. Both ports reach the capture
registers (``u_apb_regs.bist_pending`` and ``bist_request``) through an AND2,
the AO21x1 ``_3958_`` and an OA21. The view takes the early fall from pin B of
``_3958_`` to its output as 32.80 ps at SS, below every table of the cell,
where the session's timer takes the cell's fastest conditional arc,
``!A1 * !A2``, at 37.13 ps. The writer applies the speed-up to every early
path through that pin: ``apb_presetn`` reaches B alone with the side inputs
quiet and gets the same 4.62 ps, and ``test_mode`` reaches A1 inverted, which
can only slow that edge. With joint-input timing off in both sessions the
five figures agree within 0.005 ps.

.. code-block:: text

   13.708    0.000    0.000    0.000 v test_mode (in)
    0.999   14.660   57.620  250.120 v _3841_/Y (AND2x2_ASAP7_75t_R)
    2.289   29.828   37.128  287.309 v _3958_/Y (AO21x1_ASAP7_75t_R)
    0.532    9.282   29.888  317.422 v u_apb_regs._0677_/Y (OA21x2_ASAP7_75t_R)
             30.217    1.659  180.969 ^ u_apb_regs.bist_pending$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                      9.326  190.295   library hold time
                             127.159   slack (MET)

Ruled out, each by the same setting on both sides (test_mode hold fall at SS,
view less database):

.. list-table::
   :header-rows: 1

   * - setting on both sides
     - view (ps)
     - database (ps)
     - difference (ps)
   * - none
     - -122.540
     - -127.159
     - +4.619
   * - hold uncertainty 0
     - -122.540
     - -127.159
     - +4.619
   * - reconvergence credit off
     - -122.540
     - -127.159
     - +4.619
   * - derates 0.95 early, 1.05 late
     - -97.850
     - -102.238
     - +4.388
   * - hold check of both registers doubled
     - -113.210
     - -117.833
     - +4.623
   * - late derate 1.2 on the leaf clock buffer
     - -115.990
     - -120.610
     - +4.620
   * - early derate 1.5 on ``_3958_``
     - -138.940
     - -145.723
     - +6.783
   * - joint-input timing off
     - -127.160
     - -127.159
     - -0.001

Neither side carries a derate, the credit is zero for a path from a port, the
capture clock arrives at 180.97 ps at SS and 113.99 ps at FF on both sides,
and each session holds one corner. A view written without any
``set_driving_cell`` gives the same figures.

Figures by which the views are pessimistic
------------------------------------------

The part of each gap that joint-input timing brings, from the difference
between the two settings (every other figure moves by less than 0.05 ps):

.. list-table::
   :header-rows: 1

   * - figure
     - SS (ps)
     - FF (ps)
   * - ``test_mode`` hold fall
     - +4.62
     - +2.05
   * - ``apb_presetn`` hold fall
     - +4.62
     - +2.06
   * - ``test_mode`` hold rise
     - +3.20
     - +1.58
   * - ``apb_presetn`` setup fall, ``test_mode`` setup rise
     - +0.31
     - +0.14
   * - ``test_mode`` setup fall
     - +0.24
     - +0.12
   * - ``apb_presetn`` setup rise
     - +0.17
     - +0.09
   * - ``apb_paddr[0]``, ``[1]``, ``[3]``, ``[8]`` to ``[11]`` hold, one edge each
     - +0.10 to +0.11
     - under 0.05

Each is pessimistic: the view asks more hold (or more setup) than the block
needs. The remaining gaps under 2 ps appear with joint-input timing off as
well, and come from the view's interpolation between its load points.

Decision
--------

Nothing changes. The views keep no derate, since the next level adds its own
5% to the block as to any cell, and keep joint-input timing on. With it off
in both sessions the check passes (worst 1.86 ps), but those views are
optimistic against the database's own timing, which sign-off and flat timing
use: 14 figures by more than 2 ps at SS, the worst ``rst_n`` hold fall by
24.13 ps, and 15 at FF. The project's view script cannot set the model writer
right, so the views check keeps its 2 ps and the row
``views_check_top_shift_hold`` stays in ``signoff/pending`` with this cause.
The router's setting is named in ``tools/README.rst``.
