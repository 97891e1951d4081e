Trial run of short port nets
============================

Run ``route-8`` is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone
of a trial commit that is not kept in the repository: release 1.0's design with
the port nets kept as they are through the timing-driven global placement
(``set_dont_touch`` on every port's net around ``global_placement``), and
the check of port nets. On route-7 that placement's repair had rebuffered
seven register-port inputs where their loads are, 50 um to 60 um from the
pins.

Two cheaper trials came first, each a flow run to the GDS without
sign-off: ``buffer_ports`` before the detailed placement's repair changed
nothing, because the buffers were already made in the global placement;
``buffer_ports`` before the global placement made it worse, since the
placement then drew the input buffers of the register port about 100 um
towards their loads.

Sign-off's verdict::

  SIGNOFF FAIL cps (not signed off): 27 passed; failed: electrical; not
  applicable: frozen, antenna, rebuilt, levels, faults, record

  FAIL  electrical  slew/func/SS: 1 pins over; worst load_slew25219/A
                    0.3988 ns (at most 0.32), the same pin at TT and FF
                    and in the shift mode

The pin is a buffer input of the scan enable's distribution tree. The
flow's ECO counted the same miss ("1 slew violations after the second
round") and went on; the ECO stage now stops on it. The own check of the
manufacturing rules failed too, on 0.36 um of two clock nets off M6 and
M7 (four pieces at via landings). Every other own check passed, the port
nets among them.

======================== ================ ================ ================
Figure                   route-7          route-8          Limit or target
======================== ================ ================ ================
setup, func SS           +38.8 ps         +76.2 ps         0
hold, func FF            +11.1 ps         +11.1 ps         0
setup, shift SS          +717.1 ps        +659.0 ps        0
clock slew, TT           32.7 ps          28.4 ps          60 ps
port skew, SS (clk)      22.8 ps          12.3 ps          58.8 ps
IR drop                  2.51%            2.51%            3%
longest signal port net  60.4 um          20.6 um          25 um
views, worst port        +1.98 ps         -1.11 ps         2 ps
placed cells             102,218          100,667          \-
standard-cell area       16,016 um2       15,983 um2       \-
power in the workload    91.4 mW          92.4 mW          \-
======================== ================ ================ ================

The change did what it was for: every signal port's net lies within
20.6 um of its pin, and the views' worst port comes from the outputs'
known offset again. It did not land, because the layout fails sign-off
on the scan enable's slew and the clock-layer rule. The runs/signoff.csv
that this run wrote was not kept; the file holds route-7's figures.

The trial's flow change is kept in main as flow/next_implementation.patch
(commit ``871d194``), for the next full re-implementation, written again
from this record and route-9's; route-10 ran it.
