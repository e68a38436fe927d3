Run 03, green units restructured
================================

Commit ``5ae0f2d``: the green units' mirrored five-input box sums become
partial sums that take each column once per advance with a registered
weight, and their wide products are split. The chroma units are still those
of run 02. Slack at the slow corner with placement parasitics and ideal
clocks.

.. image:: 03-green-timing.png

::

   wns max -130.87
   tns max -7808.09

.. list-table::
   :header-rows: 1

   * - path group
     - run 02 (ps)
     - run 03 (ps)
   * - ``u_gf_h`` box sums
     - -94.4
     - -19.9
   * - ``u_gf_h`` products of stage 6
     - -47.1
     - -22.9
   * - ``u_gf_v`` box sums
     - -53.7
     - -7.6
   * - ``u_chroma/first_window`` to the chroma products
     - -75.7
     - -130.9
   * - ``u_chroma/u_reciprocal/recip`` to the coefficient multiply
     - -48.1
     - -65.3

The green units dropped from the top of the list. The worst slack got worse
because the chroma window multiplexers before the products, untouched here,
landed further from their multipliers in this placement; the same paths
read -66 to -76 ps in runs 01 and 02. Total negative slack fell from -12.75
to -7.81 ns. The chroma fix is in run 04. Hold was not read.
