900 MHz digests
===============

Release 1.5 builds the 1 GHz grade from the same checkout as release 1.4, and revision 3's frozen check and the
top's levels check both read the 900 MHz rebuild itself. A drift of that rebuild would pass every sign-off, and
revision 3's metal-only fix would then sit on base layers other than those it was made on. We therefore keep the
SHA-256 digests of release run 9's final DEF and netlist of each 900 MHz level in ``flow/release14.sha256``, and
``make signoff`` runs ``make release14-digests`` after the 900 MHz stages and fails when a rebuild differs.

The digests were written in release run 9's build folder (clean clone of ``6ef94eb``). The release check of
release 1.4, on another machine, read the same six digests, and the development build of this session matched
them too, so the rebuild is repeatable across machines.

=================================  ================================================================
file, under the build folder       SHA-256 (first 16 digits)
=================================  ================================================================
``olu_bank/final/olu_bank.def``    ``30a80292c43b0ea0``
``olu_bank/final/olu_bank.v``      ``6000e6c63a80df47``
``goby_olu/final/goby_olu.def``    ``ff50dfa330da5bcf``
``goby_olu/final/goby_olu.v``      ``f5a95d7dba78206f``
``goby_olu_r3/final/goby_olu.def`` ``da0b6606fc851c19``
``goby_olu_r3/final/goby_olu.v``   ``14282293c6b82569``
=================================  ================================================================

A failing case
--------------

We copied the six files into a scratch build folder and moved one hold buffer of release 1.3's top by one site
(54 DEF units), which changes one line of its DEF:

.. code-block:: text

   <     - hold11768 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 39636 122850 ) FS ;
   >     - hold11768 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 39690 122850 ) FS ;

``make release14-digests BUILD=<scratch folder>`` failed on it, and passed on the unchanged development build:

.. code-block:: text

   goby_olu/final/goby_olu.def: FAILED
   goby_olu/final/goby_olu.v: OK
   sha256sum: WARNING: 1 computed checksum did NOT match
   make: *** [Makefile:80: release14-digests] Error 1

Not checked: the digests cover the final DEF and netlist, not the GDS, the SPEF or the timing views, which follow
from them in the same stages.
