Register names across synthesis mappings
========================================

The slice placement finds each of the 3,032 registers of ``flow/slice/registers.txt`` by name, so the names
must survive any synthesis run. To test this, the frozen RTL was synthesized a second time with the mapping
goal set for delay (``make detail SYNTH_MAPPING=delay THREADS=4``, run P8) and taken through the floorplan,
scan swap, slice placement, global and detailed placement and the slice check. Run P7 repeats the normal
flow (``make detail THREADS=4``, balanced mapping) as its baseline. Both ran on commit ``ae46d01``, each
in a checkout with its own build folder. P7 gave the same synthesized netlist, floorplan, placed netlist and
detailed placement, byte for byte, as the main build, which was made with 8 threads.

The area mapping (``SYNTH_MAPPING=area``) was tried first and wrote the balanced netlist unchanged
(sha256 ``dd96a081``), so it does not test anything. The delay mapping changes the logic between the
registers substantially. Of the 18,862 logic cells of the balanced netlist, only 1,742 reappear with the same
name and cell type.

Synthesis and placement
-----------------------

Synthesis counts are from ``build/synth/counts.txt``. Layout figures are from ``make place-report`` on the
detailed placement, at the slow corner with ideal clocks and placement parasitics. Cell area leaves out the
SRAMs.

================================== ================== ================== ==================
Item                               P7 balanced        P8 delay           Difference
================================== ================== ================== ==================
synthesized standard cells         23,614             24,904             +1,290 (+5.5%)
synthesized cell area (um2)        406,532            419,190            +12,658 (+3.1%)
cells without buffers              22,722             23,430             +708
area without buffers (um2)         398,340            405,386            +7,046
registers                          4,744              4,744              0
die (um)                           2314.08 x 1447.74  2323.68 x 1455.30  +9.60 x +7.56
placed standard cells              29,797             30,771             +974
placed cell area (um2)             550,745            560,523            +9,778
buffers from design repair         4,235              3,919              -316
worst setup slack (ns)             +0.273             +0.957             +0.684
total negative slack (ns)          0                  0
quick global route overflow        56                 165                +109
slice check at 5 um                0 missing, 0 moved 0 missing, 0 moved
================================== ================== ================== ==================

The floorplan then sized the die from the synthesized area, so P8's die came out 9.6 um wider and 7.6 um
taller than the outline frozen with the RTL. Its 3,381,652 um2 is over the limit of 3,350,200 um2, which the
sign-off configuration holds. The floorplan now keeps the frozen core of 4,779 sites by 377 rows for any
netlist and only reports its own estimate (commit ``bc74486``). P9 repeated P8 on commit ``be055ae``
(``make detail SYNTH_MAPPING=delay THREADS=4``): its floorplan estimated 4,799 sites by 379 rows and kept
the frozen die of 2314.08 x 1447.74 um, at 53.9% utilization after placement, and the floorplan check and
the slice check passed. The floorplan check, the scan shift and the four-state reset run had passed on P8's
placed design (``make own-checks-placed``).

Register names
--------------

``make slice-names`` runs ``checks/slice_names.py`` on each netlist or DEF. It names flops as the slice
script does and counts the listed registers that match exactly one flop, those that match none, and the lane
registers of the netlist that the list leaves out. All counts below were made with the script of commit
``ae46d01``.

================================== ========================================= ======== ======== ==========
Netlist                            Made on                                   Listed   Matched  Unmatched
================================== ========================================= ======== ======== ==========
normal, synthesized (``pxc.v``)    main build, identical to P7 (``ae46d01``) 3,032    3,032    0
normal, placed (``place/pxc.v``)   main build, identical to P7 (``ae46d01``) 3,032    3,032    0
normal, detailed (``pxc.def``)     main build, identical to P7 (``ae46d01``) 3,032    3,032    0
variant, synthesized (``pxc.v``)   P8 (``ae46d01``)                          3,032    3,032    0
variant, placed (``place/pxc.v``)  P8 (``ae46d01``)                          3,032    3,032    0
variant, detailed (``pxc.def``)    P8 (``ae46d01``)                          3,032    3,032    0
variant, synthesized (``pxc.v``)   P9 (``be055ae``)                          3,032    3,032    0
variant, placed (``place/pxc.v``)  P9 (``be055ae``)                          3,032    3,032    0
variant, detailed (``pxc.def``)    P9 (``be055ae``)                          3,032    3,032    0
final netlist (``final/pxc.v``)    main build, written at ``c5c4374``        3,032    3,032    0
final layout (``final/pxc.def``)   main build, written at ``c5c4374``        3,032    3,032    0
final netlist (``final/pxc.v``)    F6, clean clone of ``be055ae``            3,032    3,032    0
final layout (``final/pxc.def``)   F6, clean clone of ``be055ae``            3,032    3,032    0
================================== ========================================= ======== ======== ==========

No listed register matched twice, and no netlist held an unlisted lane register. The final netlist and DEF
were written on 2026-12-25 at 23:12 UTC, when ``c5c4374`` was the latest commit, and the build does not
record a commit of its own. The names hold because synthesis keeps every register by name and polarity, so a
mapping goal changes only the logic between registers.

The check was seen to fail on the synthesized netlist with one register renamed, in ``make own-checks-bad``
on P8's build::

    own checks: slice-names refused its bad input: slice names: build/checks/bad/renamed.v: 3032 listed,
    3031 matched, 1 unmatched, 0 repeated, 1 unlisted lane registers, fail

Not checked
-----------

P8 stopped after detailed placement. Its netlist was not checked for equivalence with the RTL, and neither
its clock tree nor routing nor sign-off was run. Retiming, which moves registers and would rename them, is
not enabled by the synthesis script and was not tried.
