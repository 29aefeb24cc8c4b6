Contacts under li1 pins
=======================

Build H6 of *Layer plan for long nets* failed sign-off's DRC on six ct.1_b edges (maximum mcon length 0.17
um), at three places, while the router's own check reported none:

.. code-block:: none

   FAIL  drc          3 of 4 items passed, 626 s
           fail rule/ct.1_b: 6 of 'ct.1_b : maximum length of mcon : 0.17um' at (181.13, 1040.48) in
           kearney_icp, (214.71, 771.03) in kearney_icp, (181.13, 1040.65) in kearney_icp and 3 more

Cause
-----

Each place is an sdfstp cell (u_ahb_slave.own_flush_q, u_regs.depth_q[17], u_regs.frame_q[6]) and the net on
its SET_B pin (net6418 and reset_leaf_7_x). The platform's cell LEF opens SET_B on li1 at 6.640-7.065 by
1.445-1.765 um without the contact that the cell's layout has at 6.640-6.810 by 1.445-1.615 um, which joins
that li1 to the pin's met1. The kit's own LEF gives SET_B on met1 alone. The router reached the li1 port with
its own contact at 6.765-6.935, and the two merged into one 0.295 um long.

The tool's two readers of further rules could not state this. ``read_rule_lef`` ignores a layer that the
technology LEF already defines and a macro that was read before, and its checker then found nothing. With
``read_drc_rules``, the router reports ``SPACING 0.19 SAMENET`` and ``MAXWIDTH 0.17`` on mcon as rules it
does not keep. Neither would have helped in any case, since the router does not know the contact is there.
The missing part is the cell's contact, not a rule.

Fix
---

The technology set-up reads the contact shapes of every cell from the kit's cell layouts, and adds each
contact that lies under a li1-only port to its copy of the cell LEF as an obstruction. The PDK spaces
contacts whatever their net, so an obstruction states them as sign-off checks them. Six are added: SET_B of
sdfsbp_1, sdfsbp_2, sdfstp_1, sdfstp_2 and sdfstp_4, and CLK of dlclkp_2. Every stage reads the copy, from the
floorplan on.

The same contacts given to H6's route database as obstructions made the router's check report the three
places as cut shorts. H6's global route database (placement and guides unchanged) was then given the same
obstructions and routed again through the detailed route, ECO, final and GDS stages:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run on H6's placement
     - Router's check
     - Sign-off DRC
   * - As built (commit 7e06c43)
     - 0 violations
     - FAIL, 6 ct.1_b
   * - Route check with the contacts
     - 3 cut shorts
     -
   * - Routed again with the contacts
     - 0 violations
     - PASS, 3 of 3 items

Sign-off's DRC on the second route, ``signoff run --only drc`` with its own output folder:

.. code-block:: none

   PASS  drc          3 of 3 items passed, 579 s
           note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
           note: density was not checked

The H6 test gave the contacts to the database by a script, since the database keeps the masters it was
built with. The flow instead reads them from the LEF copy when the floorplan creates the database. The
release 1.2 clean rebuild carries them from the technology set-up onwards.
