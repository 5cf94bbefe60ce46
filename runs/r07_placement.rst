Placement with the replicated structures held to 10% at 1.0 GHz
===============================================================

``make place`` from synthesis at commit 76cd35c (RTL of commit 4890847, the
egress last flag with its reset), with the repair stage holding the MAC lanes,
the CDF comparators and the threshold comparators to 900 ps (flow-only targets
of finding R9), and the M8 and M9 straps at a 10.8 um pitch.

.. code-block:: text

   standard cells      98458
   standard cell area  13422.0 um2
   sequential cells    15924

   core um2               76441.2
   standard cells         99273
   standard cell area um2 14747.3
   macro area um2         24772.6
   utilization            0.5170
   worst setup slack ps   20.6
   total negative slack   0.0

   worst paths (slack ps, start, end)
       20.6  u_ldec/u_stream/_6811_/QN  u_ldec/error_seen$_SDFF_PP0_/D
       25.1  u_ldec/s3_frequency[1]$_DFFE_PP_/QN  u_ldec/s4_low[13]$_DFFE_PP_/D
       26.5  u_fdec/buffer_count[1]$_SDFF_PP0_/QN  u_gate_parser/u_icg/ENA

What-if of the same database at 1.0 GHz (``make whatif_1ghz``):

.. code-block:: text

   MAC lanes              PASS   114.7 ps over 2352 endpoints
   CDF comparators        PASS   124.4 ps over 118 endpoints
   threshold comparators  PASS   248.0 ps over 63 endpoints

.. image:: r07_place.png
   :width: 100%

The targets cost 26 more resized cells than run r06 and no measurable area;
the worst slack at 960 MHz stays at +20.6 ps. All three structures now keep
the 10% margin that finding R9 asks for. A development run on run r06's
global placement with the same targets gave 117.0, 132.5 and 244.5 ps.
