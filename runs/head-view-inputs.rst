Head view inputs: the driving cell in the arcs, and a trial at 320 ps
=====================================================================

Analysis on the routed head of full-run-2936244 (its ``6_final`` database
and the extracted wires of its abstract stage, SS unless noted), and one
trial of the top from floorplan to global route with new head views, flow of
commit 45b18f1 with the change below, 3 threads, scratch run v1.

Cause
-----

The head's views are written by ``write_timing_model`` from the head's own
constraints, where a BUFx4 drives every input. The clock port already had
its driving cell taken off, because the model counts that cell's delay into
every arc. The data inputs kept theirs, and the model counts it there too.
Written again with no driving cell and a 20 ps edge at each data input, the
slow view's arcs at the 788 input timing checks move by:

.. list-table::
   :header-rows: 1

   * - arc (SS)
     - no driving cell, 20 ps, minus the view of full-run-2936244
   * - setup
     - median -12.6 ps, -38.9 to -2.7 ps
   * - hold
     - median +12.0 ps, +2.1 to +38.6 ps

So the views in the flow read the heads' input hold up to 38.6 ps better than
the heads' own logic gives, and their setup that much worse, on top of the
slew effect of record top-head-pin-slew (the scalar arcs do not follow the
slew at which the top drives a pin).

Inside the head, the input paths keep their budget at any legal slew. With
the driving cell replaced by ``set_input_transition`` (worst of the 2,099
endpoints behind the data inputs, ``read_arready`` to
``read_araddr[26]`` at the end):

.. list-table::
   :header-rows: 1

   * - input slew (ps)
     - 20
     - 80
     - 160
     - 240
     - 320
   * - worst setup from the inputs (ps)
     - +36.5
     - +29.9
     - +18.8
     - +9.7
     - +0.8
   * - worst hold from the inputs (ps)
     - +16.8
     - +26.2
     - +35.6
     - +41.3
     - +45.6

Trial v1
--------

``flow/cde_head/abstract.tcl`` gave no port a driving cell and set
``set_input_transition -max 320 -min 20`` on the data inputs, the cells'
320 ps limit for setup (no pin that the top drives within its limit is then
read faster than it is) and a sharp edge for hold. The model takes the
maximum for its setup arcs and the minimum for its hold arcs. New views
minus the flow's:

.. list-table::
   :header-rows: 1

   * - corner
     - setup arcs
     - hold arcs
   * - SS
     - median +45.2 ps (max +55.8)
     - median +8.2 ps (max +34.8)
   * - TT
     - median +39.3 ps (max +50.1)
     - median +2.9 ps (max +18.7)
   * - FF
     - median +26.1 ps (max +39.5)
     - median +0.4 ps (max +11.1)

On the global route of full-run-2936244 (placement estimate, SS), the 1,568
head input pins read a worst setup of -28.2 ps (17 negative) with the flow's
views and -70.4 ps (98 negative) with the new ones. Hold at those pins stays
over +60 ps either way.

The top built with the new views placed at +4.4 ps (+5.2 ps with the flow's
views) and left the tree stage at +7.0 ps with 2,340 hold buffers (2,474).
Its global route had no overflow and read -23.0 ps after the root balance,
but the legalization after the slew repair (131 buffers) moved cells
144,777 um in total, up to 111 um, against 1,503 um in full-run-2936244, and
the setup then read -881.4 ps at ``center_data[78]`` (725 endpoints). The
repair's 36 buffers could not be placed (DPL-0036), and the stage stopped.
The cause of the large moves was not traced, and the database was not kept.

Result
------

The change is not in the flow. What stands: the flow's head views count a
BUFx4 into the data inputs' arcs, so the top's sign-off reads the heads'
input hold as much as 38.6 ps too good at SS (11.1 ps at FF, new views
against the flow's), and the flat timing remains the measure at the heads'
ports. The next trial takes the driving cell off with a setup slew that the
top can hold, and starts from the legalization after the slew repair.
