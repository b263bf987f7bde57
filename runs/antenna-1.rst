Antenna 1
=========

The stricter antenna deck (``make antenna-strict``) on the final GDS of route-2. The target makes the deck from the kit's antenna deck at run time, so that only a diode on the net protects a gate, and a driver that joins the net on a higher metal no longer hides a long run below it. The run took 23 minutes on one thread. The kit's own deck, the router's check and the sign-off command's antenna check all passed the same layout.

::

    marker  cumulative ratio 223.6  polygon: (1572.1,586.15;1572.1,586.71;1572.23,586.71;1572.23,586.15)  (Ant.b_Metal3, ...)
    marker  cumulative ratio 223.6  polygon: (1572.1,587.75;1572.1,588.735;1572.23,588.735;1572.23,587.75)  (Ant.b_Metal3, ...)
    FAIL strict antenna deck: 2 gate shapes over the ratio

Both shapes are gates inside the crossing buffer's RAM, 48 um above its south pin edge and in line with pin A_ADDR[2] (x = 1572.07 um). That pin's net (u_back/u_out_fifo/u_ram/net14008) is driven by a repair buffer (wire14018, sg13g2_buf_4) at (1814.8, 515.8) um, about 265 um of route away. The cumulative ratio is 212 up to Metal3 and 224 up to Metal4, against the rule's 200. The net has no diode. This stands as an open weakness: it was found after the sign-off run, and a diode beside the pin needs another ECO and sign-off, which were not made. The deck's markers were not traced further than this, so whether the gate belongs to the address input is read from the position only.

The check fails on this layout, so it has been seen to fail on a bad input. It has not yet been seen to pass.
