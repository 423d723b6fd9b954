Tenth pass: probes of the ECO route and of the top's clock slew (no layout changed)
===================================================================================

Nothing in this pass changed the flow's results: both levels keep the ninth pass's routed and signed-off
databases (see 2026-12-22-ninth-pass). This record holds what the probes showed, for the next run.

Partition: ECO route of two slew buffers and five hold buffers
--------------------------------------------------------------

Run by hand with ``make stage`` (eco.tcl with the partition's reroute switched on, THREADS=8, output outside
the build). The ECO's repair on the extracted wires found 2 slew violations (2 buffers) and 3 hold endpoints
(5 hold buffers); 14 nets were rerouted, with guides cleared on the 110,112 untouched nets. Pin access found
every pin this time, but the first pass of the detailed route walked the whole die and used 37.8 GB on 8
threads (the partition's full detailed route peaked at 27 GB)::

    Completing 30% with 86 violations.
    Completing 60% with 135 violations.
    [ERROR DRT-1231] Pin u_param_store.ww\[1\]\[278\]$_DFFE_PP_/SE does not have access point

The pin is the scan enable of a register that the ECO did not touch, as in the three earlier attempts. A retry
that destroys the named net's wires and routes again did not run: the retry looked the pin up with its
escapes removed, which the database does not hold, and so found no net. The rows teq_partition:slack and
teq_partition:electrical stay open.

Top: a full reroute after the ECO's edits
-----------------------------------------

A variant of the ECO stage was started on the routed top (THREADS=12): the ECO's swaps and edits (four
clock-leaf clones for the 14 clock-slew pins, repair buffers, 56 nets), a free site beside each new cell,
fill, then every signal wire destroyed with the guides kept, and the level's own detailed-route stage run on
the result in a session of its own. The edit pass read as before (setup +7.3 ps, hold +6.0 ps, 4 slew pins,
14 clock pins) and wrote the level with guides on every net. The detailed route's first pass stood at 80%
with 32,141 violations after 25 minutes, at 41 to 46 GB, when it was stopped for the end of the session; the
full detailed route of the top took 152 minutes in the eighth pass. The variant is not in the flow.

Top: the cause of the clock slew misses
---------------------------------------

A probe read the five leaf nets that carry the 14 pins over 60 ps at TT, on the routed top (extracted) and
on its clock-tree stage (placement estimate). Slews are the largest over SS and TT, in ps; spans count the
driver:

- clknet_leaf_4 of u_collect.g_hold[1].hold_clk, BUFx8, 80.4 x 11.6 um: estimate up to 78.4, routed up to 98.6.
- clknet_2_0__leaf of u_scheduler.g_entry[0].desc_clk, BUFx16f, 28.2 x 68.3 um: estimate up to 69.7, routed
  up to 64.6.
- clknet_2_2__leaf of u_scheduler.g_entry[1].desc_clk, BUFx16f, 91.8 x 74.5 um: estimate up to 96.8, routed
  up to 89.6.
- clknet_2_2__leaf of u_scheduler.g_entry[3].desc_clk, BUFx16f, 91.6 x 74.3 um: estimate up to 98.0, routed
  up to 88.9.

The g_hold[1] leaf's 16 clock pins lie within the 45 um that the clock stage's splitting allows, but its
driver stands about 35 um off, kept there because the net above it has a register on it; the scheduler's
leaves hold tree buffers among their loads and so are split only once, as trunks. The clock-tree stage's
estimate already showed each of them over 55 ps at SS. A step at the end of the top's own clock steps was
tried on the clock-tree stage's database: every clock net with a register clock pin over 55 ps at SS on the
estimate has its loads parted into groups at most 30 um across, and each group but the one nearest the
driver (and that one too where it stands over 10 um off) gets a buffer of the driver's kind at its centroid.
It added 29 buffers, took the pins over 55 ps from 36 to 9 (four of them SRAM clock pins, which it leaves
alone) and moved the registers' mean arrival by 0.25 ps. A second round buffered the new buffers again, so
the step keeps one round. It is not in the flow: it changes the clock-tree stage, and the top would have to
be rebuilt from there (about four hours with sign-off), which this pass could not fit.

Top: the four data-slew pins
----------------------------

- ``_146518_/B1`` and ``place11361/A``: net11362, a BUFx2 (SLVT) driving 13 loads over 57.7 x 24.0 um;
  319 ps at SS after global route, 366 ps at SS routed.
- ``scan_out_port_buffer_140/A``: scan_out[140], a BUFx16f driving a 236 um wire to the port buffer;
  242 ps at SS after global route, 355 ps routed.

Against 320 ps. The first net sat just under the limit after global routing's repair, whose 20% margin
it should have cleared; the hold buffers of the two rounds after that repair were added without another
slew repair, which is the likely cause (not confirmed). The second is the scan output's wire to its port
buffer, read 46% heavier after extraction.

Partition pins on M4 and M6
---------------------------

For the south partitions, mirrored about x (SW MX, SE R180 in the plan), and the north ones (R0, MY) to
have a pin on a track in both orientations, the two placements' origins and the partition's height must sum
to twice the layer's track offset, modulo its pitch: 24 nm modulo 48 nm on M4 (offset 12 nm) and 32 nm
modulo 64 nm on M6 (offset 16 nm). Both pitches are multiples of 16 nm, and 24 and 32 differ modulo 16, so no
placement meets both: pins of track width on both layers cannot be on the top's tracks in all four corners.
Pins taller than a track pitch would always cover a track in either orientation; that was not tried.
