Antenna 2
=========

The stricter antenna deck (``make antenna-strict``) on the layouts of this milestone. In antenna-1 it found one net at 224 against 200: gates inside the crossing buffer's RAM behind A_ADDR[2], whose repair buffer stood 265 um away. The cause was general. The gates behind a RAM input lie inside the macro, so neither the router nor OpenROAD's check_antennas judges the run to the pin as the deck does, and nothing stopped a long run on a lower metal with the driver joined only above it.

First fix
---------

``flow/ram_diodes.tcl`` put an sg13g2_antennanp on every RAM input net before the last incremental global route (1,061 diodes), and again in the ECO for nets that its buffers split. On the GDS of the first dev build the deck then found::

    marker  cumulative ratio 201.6  polygon: (809.755,565.15;809.755,565.71;809.885,565.71;809.885,565.15)  (Ant.b_Metal3, ...)
    marker  cumulative ratio 201.6  polygon: (809.755,566.75;809.755,567.735;809.885,567.735;809.885,566.75)  (Ant.b_Metal3, ...)
    FAIL strict antenna deck: 2 gate shapes over the ratio

Both gates lie inside level RAM 0, behind A_DIN[61]. A_DIN[29] and A_DIN[61] take the same bit, because each group writes its half of the word through the bit mask, so they share one net. The one diode of that net stood at A_DIN[29], about 400 um from A_DIN[61].

Second fix
----------

Every RAM input pin now needs a diode of its own net within reach: 50 um of the pin at global routing, and 80 um from the legalized diodes in the ECO and hold stages, which stand outside the macro's halo. The diodes also count as loads, so they now go in before the stage's first global route, where the repairs see them. In the dev build of the release flow 1,154 diodes went in before global routing, 52 after its repairs, 2 and 32 in the ECO and 13 in the hold stage, which took 10 of them off again where they had taken a net over 8 loads (see runs/signoff-4.rst for the two dev builds in between, whose final reports showed a fanout of 9 and up to 1.15 ns of slew at RAM inputs).

Result
------

The deck found no marker on the GDS of the release flow, once on dev build A and once on signoff-4, whose GDS equals it record for record (runs/repeat-1.rst)::

    PASS strict antenna deck: 0 gate shapes over the ratio

The deck took 20 minutes on one thread. The command's antenna check passed as well (0 nets), and the router left 0 antenna violations.

``make antenna-strict-fault`` runs the same deck and checker on a generated GDS with one gate behind 400 um of Metal2 and no diode, and passes only when they fail it::

    marker  cumulative ratio 1848.0  polygon: (0.435,0;0.435,1;0.565,1;0.565,0)  (Ant.b_Metal2, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)
    FAIL strict antenna deck: 1 gate shapes over the ratio
