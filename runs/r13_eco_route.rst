Run 13: reading the base route back for the ECO
===============================================

Run 13 takes the index-rounding ECO on through detailed routing on the routed database of
run 11b, where run 12 stopped with DRT-1010. Its six attempts (13a to 13f) ran
``flow/eco.tcl`` directly at four threads on run 11b's ``final.odb``, with the scripts of
the commits named below. Run 14 took the last of them through to sign-off.

Cause
-----

The detailed router reads a stored wire with a layer tracking of its own. After a via it
takes the next segment on the layer that the path began on, or else on the via's upper
layer, so a path that goes down through two vias goes on on the wrong layer. A turn onto a
point with an extension is not taken as a turn, and the two legs become one diagonal
segment (DRT-1010). The router writes such paths itself, so it cannot read its own route
back in a new session. A Tcl model of that reading, run over run 11b's wires, found::

   misread: 31741 of 47639 nets, 146672 segments
   nets with a diagonal turn: 365 (run 12 printed DRT-1010 on 58 of them)

Attempt 13a took the wires off the nets with a diagonal turn only. The router then read the
rest and counted 678,765 markers after its first pass (310,603 met2 shorts), against the
11,447 that run 11b's route left. For example, the met1 runs of the west edge's port nets
were read as met2.

Fix
---

``flow/wires.tcl`` writes every signal wire again as one path per segment and one per via,
each with its layer named, before the first detailed route of a session (commit cad6d1e,
once a session from commit 0802510). The shapes of all 47,639 nets came out the same,
compared shape by shape, and the model then found no misread segment and no diagonal turn.
The repair stage calls it too, before its routes on a converged design, which did not run
here.

The ECO's clash rounds then doubled the markers. They take the wires off every net that
shares a marker with a rerouted net and route them again, and on a base whose nets already
sit in markers that adds more than it removes. Writing the wires again before the second
round or not made no difference, so the stage now skips the rounds while the base route
keeps 5,000 markers or more, the same limit as the route gate (commit 0802510).

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - markers after the first route
     - end
   * - 13a
     - wires off the 358 nets with a diagonal turn (of 365, the rest were rerouted anyway)
     - 673,303
     - stopped in the clash rounds
   * - 13b
     - every wire written again before each route
     - 13,451
     - 27,153 after one clash round, stopped
   * - 13c
     - every wire written again once a session
     - 13,451
     - 27,416 after two passes of the clash round, stopped
   * - 13d
     - no clash rounds on an unconverged base
     - 13,451
     - 17 diodes on 11 nets, DPL-0036 on one diode
   * - 13e
     - fill cleared 30 um round each diode
     - 13,451
     - DPL-0036 on another diode
   * - 13f
     - diodes retried at 240 um, taken out without a site (commit 505446b)
     - 13,451
     - stopped in favour of run 14, which ran the same commit through

The first route in every attempt from 13b on ran three passes (15,939, 13,572 and 13,451
markers) and left 381 nets in markers with the rerouted nets. The diodes of 13d and 13e
were placed at the violating gate pins, and the legalizer found no free site for one of
them within 60 um, although the fill within 30 um had been taken out. Where that pin lies
was not examined.
