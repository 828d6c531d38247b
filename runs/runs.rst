Runs
====

One row a run that decided something. Figures are at the slow corner with ideal clocks before the tree, 5%
derates and 250 ps uncertainty, unless the row says otherwise. Overflow is the quick global route's total.

===== ============= ================ ========= ========== ====== ========== ===== =============== ===========================
Run   Commit        Stage reached    WNS (ns)  TNS (ns)   Hold   Overflow   DRC   Cell area (um2) Record
===== ============= ================ ========= ========== ====== ========== ===== =============== ===========================
S1    d5ce66a       synthesis        --        --         --     --         --    407,895         synthesis
P1    pre-eec6de3   global placement -3.91     -785.6     --     --         --    --              placement
P2    pre-eec6de3   global placement +0.50     0          --     1,543      --    --              placement
P3    pre-eec6de3   global placement +0.42     0          --     3,492      --    --              placement
P4    pre-eec6de3   global placement +0.40     0          --     244        --    --              placement
P5    pre-eec6de3   detailed place.  +0.57     0          --     160        --    --              placement
P6    eec6de3       detailed place.  +0.27     0          --     56         --    --              placement
===== ============= ================ ========= ========== ====== ========== ===== =============== ===========================

``pre-eec6de3`` marks runs of the flow scripts as they stood before commit ``eec6de3``, on the RTL of ``d5ce66a``.
Hold was not run before the clock tree.
