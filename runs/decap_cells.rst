Decap cells and the kit's DRC
=============================

Up to release 1.2 the fill stage placed filler cells only, with the remark that the kit's
decap cells break the Metal1 spacing rule M1.b; no run had shown it. The kit's DRC deck was
therefore run on the quadrant of release 1.2 filled in four ways, and on its filler-only
layout as the reference. The trial ran on copies of that release's quadrant databases, with
its own stage scripts outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 16 44 10 10 20

   * - layout
     - fill
     - decap_4
     - decap_8
     - markers beyond the reference
   * - reference
     - the flow's fill, fillers only (``final.gds`` of release 1.2)
     - 0
     - 0
     - none (512 ``metal1_pin_Offgrid`` inside the SRAM layout, in every layout)
   * - A
     - after routing, decap listed ahead of every filler
     - 3,445
     - 822
     - none (Activ, GatPoly, Cont, ContBar, NWell, pSD, Metal1 and Via1 tables)
   * - A full
     - after routing, decap with the 2- and 1-site fillers only
     - 4,700
     - 30,120
     - none (every table but density and the extra rules)
   * - B
     - before detailed routing, decap with the 2- and 1-site fillers, then routed
     - 5,940
     - 37,846
     - none (every table but density; of the extra rules, 231 ran with 0 errors before the
       run was stopped after 36 minutes)
   * - blind
     - every 4- and 8-site filler of release 1.2 swapped for decap, the wires not looked at
     - 6,844
     - 32,356
     - 7,789 M1.b and 124 M1.a (Metal1 table)

Every M1.b marker of the blind layout lies between a decap and a routed Metal1 wire or via
(for example ``M1.b (1647.075, 167.890) sg13g2_decap_8 FILLER_43_3419 | route``), none
between a decap and a neighbouring cell, and 5,851 routed Metal1 shapes there overlap a
decap's supply Metal1, which only LVS would show. The router's filler placement puts a
decap only where the routed Metal1 keeps clear of it, so the remark held only for a fill that
ignores the wiring. A row of each of the 84 library cells between two decaps, as drawn and
mirrored, was clean under the main tables and the extra rules.

With decap listed ahead of the fillers, the 8-site filler still takes most places (decap_8
is 7 sites wide). From release 1.3 the fill stage and the final stage's refill therefore
place ``sg13g2_decap_8``, ``sg13g2_decap_4``, ``sg13g2_fill_2`` and ``sg13g2_fill_1``, as in
layout A full. Routing before or after makes no difference to timing (setup 0.968 against
0.969 ns in B).

The decap cells leak 395.6 pW (decap_4) and 791.2 pW (decap_8) at the typical corner, so A
full adds 0.026 mW to a quadrant (0.14% of its 18.66 mW) and B 0.032 mW; at the fast corner
0.095 and 0.120 mW. Sign-off's power of release 1.3 counts them, since they are in the
layout's netlist.

Not run: the density rules, LVS of the decap layouts and the extra rules in full on any of
them; the decap's capacitance was not put into the IR drop analysis, which is conservative
without it. The kit's DRC with the extra rules on the release 1.3 layouts, whose fill has
decap, is part of their sign-off runs (run record "New base layouts of release 1.3").
