Clock trunk, second attempt: gate clones driving their leaves
=============================================================

The first rebuild of the ``core_clk`` distribution after ``clock-1`` replaced
the ``clkbuf_16`` trunk by ``clkinv_16`` stages (a ``clkbuf_16`` root buffer,
a head and a halfway repeater for each far driver, far and near drivers), and
cut each regional gate into clones of at most three leaf groups within
150 um. Each clone drove its ``clkbuf_16`` or ``clkbuf_8`` leaves directly,
so that every sink was one stage below its gate. The run went to the routed
design (before the clock-balance ECO) in the working tree between commits
4cf1f7a and d68d0e9. Figures are from the trunk report and the clock stage
report on that routed design at ss_100C_1v60, late, with the 5% derate.

Result
------

::

  gate arrival spread         1.057 ns  missed (limit 0.25)
  core_clk insertion          5.393 ns  missed (limit 3.5)
  core_clk skew               1.808 ns  missed (limit 0.6)
  without balance pads        5.020 ns

Latest sink
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - cell
     - load (pF)
     - delay (ns)
     - arrival (ns)
   * - root mux
     - ``mux2_4``
     - 0.050
     - 0.469
     - 0.494
   * - root buffer
     - ``clkbuf_16``
     - 0.168
     - 0.497
     - 0.992
   * - head, repeater
     - ``clkinv_16``
     - 0.302, 0.436
     - 0.363, 0.537
     - 1.891
   * - far, near
     - ``clkinv_16``
     - 0.302, 0.209
     - 0.542, 0.360
     - 2.793
   * - gate clone
     - ``sdlclkp_4``
     - 0.003
     - 0.402
     - 3.195
   * - pad after the gate
     - ``clkbuf_2``
     - 0.188
     - 1.277
     - 4.472
   * - leaf
     - ``clkbuf_16``
     - 0.134
     - 0.896
     - 5.368

Cause
-----

A clone's two or three leaves stood up to 300 um apart, so its ``GCLK`` net
carried 0.17 to 0.19 pF of routed wire. The ``sdlclkp_4`` is a weak driver
(0.95 ns at that load), and the balance pads inserted after ``GCLK`` on
placement estimates were ``clkbuf_2`` cells that drove the whole net with a
1.5 ns edge. The legalizer also moved some clones and their leaves by up to
390 um, because a cell of no group may not stand inside a unit region.

Decision
--------

Dropped. The next attempt puts one ``clkinv_16`` beside each gate, so that
the gate only ever drives a short net, and joins each clock cell to the unit
region where it stands (``clock-3``).
