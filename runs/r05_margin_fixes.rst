Placement after the 1.0 GHz margin fixes
========================================

A full ``.ci/run`` on a clean clone of commit 606724d passed (exit 0). That
commit adds the registered copies for finding R9: each MAC lane's own Booth
digits and weight byte, one recoded activation register per four lanes, six
control flops per accumulator ring, eight slot copies for the CDF compares,
and clock gates in place of hold muxes on the latent loop's S2 and the scale
quantizer's stages.

.. code-block:: text

   core um               552.960 x 138.240
   standard cells         98844
   standard cell area um2 14681.2
   utilization            0.5161
   worst setup slack ps   -100.1
   total negative slack   -100.1

   worst paths (slack ps, start, end)
     -100.1  u_parser/cfg_beat[1]  u_hsyn/cfg_held[35]
       20.6  u_ldec/u_stream/read_pointer[0]  u_ldec/error_seen
       23.0  u_ldec/s3_frequency[1]  u_ldec/s4_low[13]

What-if of the same database at 1.0 GHz:

.. code-block:: text

   MAC lanes              FAIL    77.0 ps over 2352 endpoints
   CDF comparators        FAIL    85.8 ps over 118 endpoints
   threshold comparators  PASS   211.2 ps over 63 endpoints

.. image:: r05_place.png
   :width: 100%

Diagnosis
---------

One endpoint failed at 960 MHz: the configuration beat index travelled from
the parser at the west end to ``u_hsyn``'s beat register and through the beat
decode in one cycle. In r04 the same path had passed; the placement moved
with the added copies.

At 1.0 GHz the copies lifted the threshold comparators from 46 to 211 ps and
the MAC lanes from 23 to 77 ps, measured against the placement of commit
645b797, which had the lanes' digit copies but not yet the weight copies.
The lanes' worst path is now a lane's product register to an accumulator
ring placed away from it (about 290 ps of wire and buffers
before the ring's first gate), because each product reaches several rings.
The CDF comparators' worst path moved with placement between 86 and 143 ps
over the last two runs.

Fix
---

Commit 557e111 registers the configuration bus at ``u_hsyn``'s edge. The
lanes' and the CDF comparators' margins stay open (listed in the sign-off
pending file with these figures): they need the products kept next to
their rings and a placement of the latent decoder's S1 next to the CDF row
register.
