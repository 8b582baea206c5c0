Power grid without core Metal5 straps
=====================================

The first grid script had Metal1 rails, horizontal Metal5 straps and
vertical TopMetal1 straps in the core. While the flow was being brought up,
pdngen stopped on it with PDN-0179, after a PDN-0178 warning for a Metal1
channel between every pair of Metal5 straps across the full core width::

   [ERROR PDN-0179] Unable to repair all channels.

Cause and fix
-------------

The rails and the Metal5 straps both run east to west, so they never cross
and no via joins them. The rails are fed only where a strap happens to lie
on top of them. The core grid now joins the rails straight to the TopMetal1
straps through a via stack, and Metal5 straps are kept to the SRAM grid,
where they cross the macros' Metal4 supply columns. Metal5 stays free for
signals over the standard cells.

Sizing
------

The placed netlist reads 121 mW at the slow corner with the default
activity, which gives 0.10 A at 1.2 V over a core of 1.65 mm2
(7.3e-8 W/um2). A VDD rail (0.44 um of Metal1, 0.31 ohm/um) carries
2.3e-7 A/um and is fed at both ends of a 75.6 um span, so its drop is
I R L^2 / 8 = 0.05 mV. The via stack at each feed carries 17 uA through
about 4.4 ohm, which adds 0.08 mV. The block's own drop is therefore below
0.2 mV, or 0.02% of the supply, with the TopMetal1 pins fed along their
length as the sign-off does. The 3% budget is left to the chip's TopMetal2
grid. The strap pitch of 75.6 um (4 um straps, 4 um apart) follows the
platform's TopMetal1 pitch rather than the drop. Neither the static drop
nor current density was measured on this grid yet.
