eco-rev0202-01: revision 0x0202 on release 2.1's database
==========================================================

Release 2.1 (change ``eco21``) sets the ID revision to 0x0201 by moving bit 0's
net from its own tie cell to ``spare_revision_0``. This trial shows that a
later metal revision can set any value on that database: revision 0x0202 must
take bit 0 back to its own tie cell and bit 1 to its spare. Until the
revision bits were paired by their nets, the patch paired them by cell name
and found no change of bit 0, whose own cell keeps its name.

The trial change held two patches, release 2.1's RTL patch and one that sets
``ID_REVISION`` to 16'h0202. It stood with a copy of the project in a scratch
folder under ``/tmp``, not in the project, and both were deleted after the run,
as were their build folders. It was laid out at 4 threads with the stage of
commit 92f3d92 (the copy's one other change, ``spare_flop_clocks``, plays no
part without new registers), on release 2.1's database as built at commit
f2afa98::

  make eco-layout ECO=rev0202 ECO_RELEASE=build/ibc_search_eco21 THREADS=4

Results
-------

The patch found the two bits by their nets (``patch/summary.txt``)::

  registers added 0, changed 0, constants changed 2 (2 revision bits)
  revision bit u_register_file._0292_ to 0, from spare_revision_0 to u_register_file.u_revision.g_bit[0].g_low.u_tie
  revision bit u_register_file._0328_ to 1, from u_register_file.u_revision.g_bit[1].g_low.u_tie to spare_revision_1

The stage moved each net by 0.16 um, between abutting pins, and routed the two
nets again (``reports/rev0202_ties.txt``, ``reports/rev0202_rerouted_nets.txt``)::

  rev0202: 2 revision bits moved to the tie cell of their new level
  rev0202: 0 cells added in all, 1 spare cells taken into use, 2 nets of the change
  rev0202: base layers unchanged (740516 cells, fill and taps in their places); 2 nets of the change and 0 other nets have new wires
  rev0202: 0 router markers after the stage

The routed netlist holds the four cells so::

  TIEHIx1_ASAP7_75t_R spare_revision_0 ();
  TIEHIx1_ASAP7_75t_R spare_revision_1 (.H(\u_register_file._0328_ ));
  TIELOx1_ASAP7_75t_R \u_register_file.u_revision.g_bit[0].g_low.u_tie  (.L(\u_register_file._0292_ ));
  TIELOx1_ASAP7_75t_R \u_register_file.u_revision.g_bit[1].g_low.u_tie  ();

================================  ==============  ==============
Figure                            release 2.1     rev0202
================================  ==============  ==============
ID revision                       0x0201          0x0202
Bit 0 driven by                   spare           own tie cell
Bit 1 driven by                   own tie cell    spare
Setup at SS, hold at FF, ps       45.8, 20.0      45.8, 20.0
Same with the bus, ps             21.7, 16.2      21.7, 16.2
Nets with new wires               .               2
================================  ==============  ==============

``make eco-equiv`` proved the change's routed netlist equal to its patched RTL
(EQUIVALENT, 31 s).

The first try of this trial, on a release 2.1 layout built before the patch
confirmed its matched nets (commit a051152), moved the same two bits, but its
proof ended NOT-EQUIVALENT at ``reg_rdata[2]``: the release 2.1 layout under it
was itself wrong there, which that commit mended. The same stage also listed
no net as routed again, because a net moved between abutting pins kept its
counts of shapes and wire codes. Commit ec1b2ce compares the shapes' layers
and boxes instead, and the run above lists both nets.

Not checked
-----------

No sign-off run, reset check or testbench run read the ID of this layout; only
the equivalence proof shows the value 0x0202. No hand-off set or own check was
made on it.
