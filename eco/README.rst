.. ==========================================================================
.. README.rst
.. Patches of the 1.1 sources
.. ==========================================================================

======================
Patches of release 1.1
======================

1 Content
=========

Release 1.1 of the combiner and equalizer block is an ECO on the routed 1.0
layout. The 1.0 sources in ``rtl/``, ``model/``, ``tb/`` and ``tests/`` stay
as they were signed off, so that make rebuilds the 1.0 database with the same
GDS. The changes of 1.1 to those folders are kept here as patches, and
``make eco-source`` applies them to a copy in ``build/eco/src``. Synthesis,
the ECO stages of the layout and the ECO's sign-off read that copy, as
``designs/combiner_equalizer_eco.json`` lists it.

The patches of release 1.1 are listed below.

=====================  ==========================================================
Patch                  Content
=====================  ==========================================================
``01_rtl.patch``       the diversity delay line (new ``diversity_delay_line.sv``,
                       split on address bit 0 and read twice a sample), the
                       interpolator's fourth history register, the control
                       registers loaded from the committed settings during an AXI
                       reset, the settings in force loaded up to edge R + 2, and
                       the steering controller's decision with steering off
``02_model.patch``     the same behaviour in the reference model
``03_tests.patch``     the bench's check against an ideal value and bound and its
                       ``+cases=`` folder, the generator's new case parts, and the
                       regenerated cases ``delays``, ``steer_off``,
                       ``axi_reset_settings`` and ``core_reset_fill``
=====================  ==========================================================

2 Making a patch
================

A patch is the difference between the 1.0 sources and a tree that holds the
1.1 sources, such as a work tree of this repository on a branch of its own.
It is written in the unified format of ``git diff -p``, with paths from the
root of the repository::

    git diff -p --no-renames main -- rtl model tb tests > eco/01_name.patch

Every patch is made against the 1.0 sources with the patches before it
applied, and it is committed as a file of its own. A file that 1.1 adds to
``rtl/`` must also be added to the design file above, in the order of
compilation. Binary changes and file modes are not carried by the patches.

3 Applying the patches
======================

``make eco-source`` copies the four folders into ``build/eco/src`` and
applies every ``eco/*.patch`` in the order of their names with
``patch -p1``. The copy stops at the first patch that does not apply
exactly. The cases are listed below.

===========================================  ==================================
Case                                         Result
===========================================  ==================================
Every hunk applies at its own line           copy made, ``build/eco/src.applied``
                                             lists the patches
A hunk needs fuzz or is rejected             copy stopped
A hunk applies at an offset                  copy stopped
A patch is already applied                   copy stopped
``eco/`` holds no patch                      copy stopped
===========================================  ==================================

The copy is made again whenever the content of a patch or of a file in the
four folders changes, and synthesis of the copy reruns when its RTL changes.
