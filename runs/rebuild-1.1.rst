Rebuild-1.1: release 1.1 rebuilt from its commit
################################################

Release 1.1 stays buildable after version 2 moved into ``rtl/``. A fresh
clone was checked out at a985692 (release 1.1) and built with an empty
environment apart from the search path and the two kit folders:

::

   git clone REPOSITORY rebuild-1.1 && cd rebuild-1.1 && git checkout a985692
   env -i PATH="$PATH" HOME="$(mktemp -d)" TMPDIR=/tmp PDK_ROOT=/opt/pdk \
       FLOW_HOME=/opt/orfs/flow make eco

The commit predates the Makefile's default for the flow's folder (commits
9fd548a and 2590816), so ``FLOW_HOME`` must be in the environment there;
without it, synthesis finds no libraries. ``make eco`` rebuilt release 1.0
(``make gds``), laid the patched copy, synthesized it and applied ECO 1 to
the routed 1.0 database, in 2 minutes 29 seconds at 8 threads.

Both final DEFs came out byte for byte equal to those of the ECO 1 build
that runs eco-1 and release-1.1 made (which were equal to each other):

.. list-table::
   :header-rows: 1

   * - DEF
     - SHA-256
   * - release 1.0, ``build/gme/.../6_final.def``
     - a09d4e06be98459a6fcf86b270c95f869426f4488ecd758e1f711db7c542bf2b
   * - release 1.1, ``build/eco1/.../6_final.def``
     - e0d1cbe77fd19d555c7586915da685274e3f734c71d805a27e49aede9c90ce96

Not run here: the views and the sign-off of release 1.1, which run
release-1.1 recorded from the same commit (``make signoff-eco1
SIGNOFF_ARGS=--release``, with ``FLOW_HOME`` set as above).
