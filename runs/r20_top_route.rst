r20: the top routed
===================

The top was built from its floorplan to its final database by running each
stage's script in turn at six threads (two for the ECO), on the decoder's
views of r17 and, until the bank's new route was done, on the bank's views
of its earlier global route. Both views have the same outline and pins. The
bank's final views came in for the ECO, the GDS and the sign-off run.

With the decoder's view no longer covering its clock pin, the detailed route
found every pin and ended clean::

    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0195] Start 9th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.

==========================  ==========  =========  ===============  ==========
Stage                       SS setup    FF hold    Port registers   Overflow
==========================  ==========  =========  ===============  ==========
Placement                   +16.8 ps    -47.8      ideal            n/a
Clock tree, repaired        -75.9 ps    +13.2      78.0 ps          n/a
Global route, first         -986.8 ps   -28.1      71.9 ps          86
Global route, repaired      -789.5 ps   -24.2      79.4 ps          157
Detailed route, extracted   -461.4 ps   -30.4      n/a              n/a
Timing ECO                  -461.4 ps   -30.4      69.4 ps          n/a
==========================  ==========  =========  ===============  ==========

The ECO swapped 627 cells to SLVT on the paths within 50 ps of meeting
setup, which took the setup TNS from -29.1 ns to -22.0 ns, and 68 cells to
slower twins. 96 hold endpoints stayed under 5 ps with no cell left that
setup could spare. SLVT is 16.7% of the top's cells.

The setup miss
--------------

The worst paths are those of r14. The merge's select gates stand in the
channel between the bank rows, about 90 um west of the result registers in
the east strip, and the wire from each OA222 to its register takes over a
nanosecond::

    place2624/Y (BUFx2_ASAP7_75t_L)          27  19.8 fF  103.6  1103.7
    _6925_/Y (OA222x2_ASAP7_75t_SL)           1  91.2 fF   89.1  1192.9
    _6926_/Y (OAI21x1_ASAP7_75t_R)            1   1.3 fF 1136.0  2328.9
    u_result_merge.result_time[10]$_DFFE_PP_/D                    2329.0

The OA222 at (302.5, 100.7) joins three banks' skid heads, and its register
is at (393.2, 110.2). Neither a resistance-aware route nor a placement region
for the merge helped (r18). One cycle cannot carry the grant from the last
bank's register through the select of four skid heads that stand 150 um
apart and then to the strip. The merge needs a register stage between the
skid heads and the select, so that the crossing from the west bank column is
register to register, and that is an RTL change for the next pass.

The routed picture (``images/ipe_top_final.png``) shows the east-west wires
packed into the channel between the bank rows and along the north edge over
bank 1, while the banks' M6 bands, left free for such buses, carry few of
them. The merge's nets follow the channel because its gates stand there.

The top's hold misses lie on its own flop-to-flop paths, such as
``u_time.time_high[3]`` to ``u_distributor.bank_ent_time[35]``, which the
second global route moved after the tree's repair had mended them.

The layout check found the decoder 0.02 um over the north edge of the core.
``place_macro`` moved it onto the M4 track grid, and the die is exactly the
decoder's height plus the margins, so the next floorplan needs one more track.
