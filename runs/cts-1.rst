cts-1: clock trees of the partitions and the top
================================================

The first clock trees were built at commit 959b3be and its working changes,
with the tree builder's own macro handling, and read from the post-CTS hook's
reports (``4_clock_tree.rpt``) and repair logs. Latencies are at SS and include
the 220 ps source latency that each partition takes for the top's part.

Banks
-----

The banks' clock pins were taken off the tree before it was built and hung on
a tree net afterwards. Hung directly on the nearest net whose driver switched
10 to 30 ps before the target, each quadrant bank came out 50 ps late instead
of 30 ps early, because its two clock pins load the net with 50 fF:

.. code-block:: text

   cts: slow  flops    408.9   423.5   476.4 ps (min mean max), 2407 pins
   cts: slow  banks    437.0   440.0   443.0 ps (min mean max), 4 pins

In the stager the nearest nets lay behind clock gates, and hold repair then
stopped at the buffer limit (``RSZ-0060``). Each bank now gets a BUFx8 of its
own beside its pins, fed from a net of its own ungated tree, and the best of
the 16 nearest candidates is kept by measurement:

.. code-block:: text

   cts: slow  flops    408.9   425.2   443.3 ps (min mean max), 2407 pins
   cts: slow  banks    378.7   385.2   391.7 ps (min mean max), 4 pins

Top
---

On views of the partitions from their clock tree stage, the tree builder put
the five partition pins on a macro tree with 271 um of unbuffered wire on
average and balanced it against the register tree with five delay buffers.
The stager's flops then switched about 130 ps after the top's, so every top
input into the stager missed hold by up to 104 ps at FF, and hold repair
stopped at 4,262 buffers (``RSZ-0060``):

.. code-block:: text

   101.53  198.29 ^ u_stager/core_clk (mxu_stager)
   192.00  398.29   library hold time
          -104.39   slack (VIOLATED)

The partitions' pins now come off the tree builder. The top's hook runs a
buffered trunk to each along the west column and the channels, and adds delay
buffers at the head of each trunk and of the register tree until every group
(a partition's pin arrival plus its view's insertion, and the top's flops)
reaches the latest one. Hold repair then needed 265 buffers.

.. list-table::
   :header-rows: 1

   * - Group at SS
     - Macro tree (ps)
     - Trunks (ps)
   * - top flops, mean
     - 457.7
     - 537.9
   * - ``u_quadrant0`` to ``u_quadrant3`` flops, pin plus view
     - not balanced
     - 519.4 to 537.0
   * - ``u_stager`` flops, pin plus view
     - not balanced
     - 535.9
   * - hold buffers
     - 4,262, stopped
     - 265

The stager's own insertion (about 300 ps from its pin, against the budget of
280) is 100 ps longer than the quadrant's, so its pin is clocked about 145 ps
before the quadrants' pins. The budget of equal partition pins within 10 ps
is therefore missed. The flat clock table measures the result.
