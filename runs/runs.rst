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
C1    pre-3d776a8   clock tree       -1.95     -48.1      -1.46  --         --    --              clock_tree
C2    pre-3d776a8   clock tree       +0.933    0          +0.100 --         --    565,237         clock_tree
G1    pre-3d776a8   global route     +0.527    0          +0.100 217        --    573,782         global_route
G2    pre-3d776a8   global route     +0.604    0          +0.098 14         --    573,875         global_route
G3    pre-3d776a8   global route     +0.528    0          +0.088 0          --    575,938         global_route
R1    pre-3d776a8   routed, sign-off +0.862    0          -0.713 0          0     575,987         routing
G4    pre-3d776a8   global route     +0.484    0          +0.093 0          --    578,638         global_route
R2    pre-3d776a8   routed, sign-off +0.820    0          +0.103 0          0     578,710         routing
F1    pre-3d776a8   full sign-off    --        --         --     0          0     578,710         signoff
F2    pre-3d776a8   full sign-off    +0.820    0          +0.103 0          0     578,710         signoff
F3    7564b34       full sign-off    +0.820    0          +0.103 0          0     578,710         signoff
F4    c5c4374       function checks  --        --         --     --         --    --              signoff
P7    ae46d01       detailed place.  +0.273    0          --     56         --    550,745         register_names
P8    ae46d01       detailed place.  +0.957    0          --     165        --    560,523         register_names
P9    be055ae       detailed place.  --        --         --     --         --    --              register_names
F5    00aa03b       full sign-off    +0.820    0          +0.103 0          0     578,710         signoff
W1    a954460       power and IR     --        --         --     --         --    --              signoff
I1    a954460       power and IR     --        --         --     --         --    --              signoff
I2    a954460       power and IR     --        --         --     --         --    --              signoff
F6    be055ae       full sign-off    +0.820    0          +0.103 0          0     578,710         signoff
F7    0e0d518       release sign-off +0.820    0          +0.103 0          0     578,710         release
E1    ebc62a7       change 1 edit    +0.560    0          +0.084 --         0     578,746         change1
E2    9dc385c       change 1 edit    +0.560    0          +0.084 --         0     578,746         change1
B1    9dc385c       1.1 bench, 1.0   --        --         --     --         --    --              change1
F8    79572a6       1.1 sign-off     +0.820    0          +0.103 0          0     578,746         change1
V1    ffc92a3       1.1 views        --        --         --     --         --    --              change1
F9    a4b68d6       release sign-off +0.820    0          +0.103 0          0     578,746         release
W2    7705359       power and IR     --        --         --     --         --    --              bench_period
W3    7705359       power and IR     --        --         --     --         --    --              bench_period
B2    5bbb35f       1.1 bench 8.333  --        --         --     --         --    --              bench_period
B3    5bbb35f       1.1 bench 7.5 ns --        --         --     --         --    --              bench_period
E3    e9677ed       change 2 edit    +0.560    0          +0.084 --         0     583,174         change2
E4    bd91b26       change 2 edit    --        --         --     --         3     583,174         change2
E5    5bbb35f       change 2 edit    +0.560    0          +0.084 --         0     583,174         change2
F10   8082e3f       1.2 sign-off     +0.820    0          +0.103 0          0     583,174         change2
V2    fce914a       1.2 views        --        --         --     --         --    --              change2
F11   d16b598       release sign-off +0.820    0          +0.103 0          0     583,174         release
F12   d0cbb4a       1.0 sign-off     +0.820    0          +0.103 0          0     578,710         signoff
F13   d0cbb4a       1.1 sign-off     +0.820    0          +0.103 0          0     578,746         change1
E6    a075bbc       change 3 edit    --        --         --     --         5     583,174         change3
E7    20bcc17       change 3 edit    --        --         --     --         5     583,174         change3
E8    c906dbd       change 3 edit    +0.560    0          +0.084 --         0     583,174         change3
F14   f9734a4       1.3 sign-off     +0.555    0          +0.103 0          0     583,174         change3
V3    c08bf62       1.3 views        --        --         --     --         --    --              change3
B4    5f69c24       1.3 bench 8.333  --        --         --     --         --    --              change3_bench
B5    5f69c24       1.3 bench 7.5 ns --        --         --     --         --    --              change3_bench
F15   fed1eaf       release build    --        --         --     --         --    --              release
F16   c0f1abf       release sign-off +0.555    0          +0.103 0          0     583,174         release
S2    276be3e       synthesis        --        --         --     --         --    408,067         grade133_synthesis
S3    276be3e       synthesis        --        --         --     --         --    417,990         grade133_synthesis
S4    276be3e       synthesis        --        --         --     --         --    409,644         grade133_synthesis
P10   276be3e       detailed place.  -1.234    -99.0      --     101        --    551,857         grade133_synthesis
P11   7a60947       detailed place.  -0.819    -114.4     --     68         --    554,612         grade133_synthesis
P12   276be3e       detailed place.  -0.092    -0.2       --     129        --    560,069         grade133_synthesis
R3    5b953e8       routed, flow     +0.237    0          +0.072 0          0     --              grade133
T1    5b953e8       sign-off timing  +0.252    0          +0.061 --         --    --              grade133
R4    cbc52d9       routed, flow     +0.296    0          +0.031 0          0     --              grade133
T2    cbc52d9       sign-off timing  +0.572    0          +0.051 --         --    --              grade133
G5    bf782ae       global route     +0.380    0          +0.100 2          --    --              grade133
G6    d787236       global route     +0.380    0          +0.100 1          --    --              grade133
R5    8644135       routed, flow     +0.354    0          +0.038 0          0     --              grade133
R6    0b6c9cc       routed, flow     +0.378    0          +0.055 0          0     --              grade133
T3    0b6c9cc       sign-off timing  +0.458    0          +0.066 --         --    --              grade133
R7    d977299       routed, flow     +0.376    0          +0.021 0          0     587,920         grade133
T4    d977299       sign-off timing  +0.472    0          +0.039 --         --    --              grade133
F17   d977299       2.0 sign-off     +0.472    0          +0.039 0          0     587,920         grade133
V4    d977299       2.0 views        --        --         --     --         --    --              grade133
F18   f717f9a       2.0 release      +0.472    0          +0.039 0          0     587,920         release
S5    7f09bde       synthesis        --        --         --     --         --    299,364         x2
P13   pre-b49302a   global placement -1.569    -42.1      --     --         --    --              x2
P14   d47b77c       detailed place.  +0.969    0          --     --         --    --              x2
C3    pre-b755b7f   clock tree       --        --         --     --         --    --              x2
C4    6250d82       clock tree       +0.855    0          +0.101 --         --    --              x2
G7    a53ba83       global route     --        --         --     8 edges    --    --              x2
G8    6250d82       global route     --        --         --     3 edges    --    --              x2
G9    b6d3821       global route     +0.433    0          +0.098 0          --    --              x2
R8    d47b77c       routed, flow     +0.708    0          +0.057 0          0     --              x2
F19   d47b77c       x2 sign-off      +0.734    0          +0.068 0          0     434,750         x2
G10   pre-ec7ae71   global route     --        --         --     3 edges    --    --              x2
G11   pre-ec7ae71   global route     --        --         --     1 edge     --    --              x2
G12   dd22348       global route     +0.632    0          +0.089 0          --    --              x2
R9    4fa7948       routed, flow     +0.628    0          +0.046 0          0     --              x2
F20   4fa7948       x2 sign-off      +0.750    0          +0.059 0          0     436,492         x2
C5    2423480       clock tree       +0.962    0          +0.100 --         --    --              x2
R10   1f78d2d       routed, flow     +0.665    0          +0.053 0          0     --              x2
F21   1f78d2d       x2 sign-off      +0.778    0          +0.073 0          0     438,081         x2
F22   f9ed3a5       x2 sign-off      +0.778    0          +0.073 0          0     438,081         x2
V5    376bb9c       x2 views         --        --         --     --         --    --              x2
B6    ed7575f       x2 bench, mutant --        --         --     --         --    --              x2
T5    67cf6af       x2 gate sim.     --        --         --     --         --    --              x2
F23   9a75378       3.0 release      +0.778    0          +0.073 0          0     438,081         release
S6    dfff376       synthesis        --        --         --     --         --    393,847         grade133lp
P15   dfff376       detailed place.  -1.469    -119.3     --     42         --    --              grade133lp
C6    dfff376       clock tree       +0.418    0          +0.100 --         --    --              grade133lp
G13   dfff376       global route     --        --         --     1 edge     --    --              grade133lp
G14   pre-b5ff0ee   global route     --        --         --     1 edge     --    --              grade133lp
G15   pre-b5ff0ee   global route     +0.297    0          +0.082 0          --    --              grade133lp
R11   pre-b5ff0ee   routed, flow     +0.483    0          +0.030 0          0     --              grade133lp
W4    pre-b5ff0ee   power            --        --         --     --         --    --              grade133lp
C7    b5ff0ee       clock tree       +0.403    0          +0.100 --         --    --              grade133lp
R12   b5ff0ee       routed, flow     +0.295    0          +0.055 0          0     --              grade133lp
W5    b5ff0ee       power            --        --         --     --         --    --              grade133lp
F24   94d0726       2.1 sign-off     +0.299    0          --     0          --    --              grade133lp
C8    pre-c1e102c   clock tree       --        --         --     --         --    --              grade133lp
C9    pre-c1e102c   clock tree       --        --         --     --         --    --              grade133lp
C10   pre-c1e102c   clock tree       --        --         --     --         --    --              grade133lp
C11   pre-c1e102c   clock tree       --        --         --     --         --    --              grade133lp
P16   c1e102c       detailed place.  -1.368    -118.7     --     42         --    --              grade133lp
R13   c1e102c       routed, flow     +0.326    0          +0.065 0          0     571,449         grade133lp
W6    c1e102c       power            --        --         --     --         --    --              grade133lp
F25   88bf863       2.1 sign-off     +0.468    0          +0.073 0          0     571,449         grade133lp
V6    5f8fb95       2.1 views        --        --         --     --         --    --              grade133lp
F26   431dbd8       2.1 release      +0.468    0          +0.073 0          0     571,449         release
S7    082588f       synthesis        --        --         --     --         --    391,188         compact
P17   pre-082588f   detailed place.  -1.983    -14.6      --     17         --    --              compact
P18   082588f       detailed place.  +0.775    0          --     15         --    --              compact
R14   082588f       routed, flow     +0.980    0          +0.052 0          0     --              compact
T6    082588f       sign-off timing  +1.254    0          +0.060 --         --    --              compact
G16   pre-1b29546   global route     --        --         --     1 edge     --    --              compact
R15   pre-1b29546   routed, flow     +0.729    0          +0.048 0          0     --              compact
T7    pre-1b29546   sign-off timing  +0.998    0          +0.058 --         --    --              compact
R16   pre-1b29546   routed, flow     +0.981    0          +0.052 0          0     --              compact
R17   1b29546       routed, flow     +1.080    0          +0.037 0          0     554,092         compact
F27   1b29546       4.0 sign-off     +1.347    0          +0.045 0          0     554,092         compact
V7    c52e588       4.0 views        --        --         --     --         --    --              compact
F28   1054a82       4.0 release      +1.347    0          +0.045 0          0     554,092         release
T8    7e6bbcf       sign-off timing  +0.488    0          +0.103 --         --    --              reset_clear
T9    7e6bbcf       sign-off timing  +0.468    0          +0.073 --         --    --              reset_clear
T10   7e6bbcf       sign-off timing  +0.778    0          +0.073 --         --    --              reset_clear
T11   7e6bbcf       sign-off timing  +1.347    0          +0.045 --         --    --              reset_clear
K1    pre-7251f7c   reset clear      -5.172    -1265.1    --     --         --    --              reset_clear
K2    pre-7251f7c   reset clear      -0.603    -5.5       --     --         --    --              reset_clear
K3    pre-7251f7c   reset clear      -4.509    -1340.8    --     --         --    --              reset_clear
K4    pre-7251f7c   reset clear      -0.261    -0.9       --     --         --    --              reset_clear
C12   pre-1e62644   clock tree       -1.258    -32.8      +0.195 --         --    --              reset_clear
P19   pre-1e62644   global placement --        --         --     --         --    --              reset_clear
P20   pre-1e62644   global placement --        --         --     --         --    --              reset_clear
R18   pre-1e62644   routed, flow     +0.733    0          +0.150 0          0     --              reset_clear
R19   pre-1e62644   routed, flow     +0.400    0          +0.201 0          0     --              reset_clear
R20   pre-1e62644   routed, flow     +0.601    0          +0.257 0          0     --              reset_clear
R21   pre-1e62644   routed, flow     +0.333    0          +0.186 0          0     --              reset_clear
T12   pre-1e62644   sign-off timing  +0.894    0          +0.062 --         --    --              reset_clear
T14   pre-1e62644   sign-off timing  +0.673    0          +0.085 --         --    --              reset_clear
T15   pre-1e62644   sign-off timing  --        --         --     --         --    --              reset_clear
K5    pre-1e62644   reset clear      +1.397    0          --     --         --    --              reset_clear
K6    pre-1e62644   reset clear      -0.826    -2.6       --     --         --    --              reset_clear
K7    pre-1e62644   reset clear      +1.242    0          --     --         --    --              reset_clear
S8    pre-1e62644   synthesis        --        --         --     --         --    396,441         reset_clear
S9    pre-1e62644   synthesis        --        --         --     --         --    393,970         reset_clear
G17   pre-1e62644   global route     --        --         --     2 edges    --    --              reset_clear
R22   pre-1e62644   routed, flow     +0.327    0          +0.192 0          0     --              reset_clear
R23   pre-1e62644   routed, flow     +0.697    0          +0.147 0          0     --              reset_clear
T16   pre-1e62644   sign-off timing  +0.353    0          +0.074 --         --    --              reset_clear
T17   pre-1e62644   sign-off timing  +0.710    0          +0.075 --         --    --              reset_clear
K8    pre-1e62644   reset clear      +0.191    0          --     --         --    --              reset_clear
K9    pre-1e62644   reset clear      +0.245    0          --     --         --    --              reset_clear
F29   1e62644       1.4 sign-off     +0.894    0          +0.062 0          0     590,671         reset_clear
F30   1e62644       2.2 sign-off     +0.353    0          +0.074 0          0     579,490         reset_clear
F31   1e62644       3.1 sign-off     +0.673    0          +0.085 0          0     441,723         reset_clear
F32   1e62644       4.1 sign-off     +0.710    0          +0.075 0          0     562,575         reset_clear
W7    pre-e632194   timing, power    +0.351    0          +0.084 --         --    --              reset_clear
G18   pre-e632194   global route     --        --         --     1 edge     --    --              reset_clear
G19   pre-e632194   global route     --        --         --     1 edge     --    --              reset_clear
W8    pre-e632194   timing, power    +0.432    0          +0.071 --         --    --              reset_clear
K10   pre-e632194   reset clear      +0.858    0          --     --         --    --              reset_clear
G20   pre-e632194   global route     --        --         --     1 edge     --    --              reset_clear
G21   pre-e632194   global route     --        --         --     2 edges    --    --              reset_clear
G22   pre-e632194   global route     --        --         --     3 edges    --    --              reset_clear
T18   pre-e632194   sign-off timing  +1.025    0          +0.063 --         --    --              reset_clear
K11   pre-e632194   reset clear      +1.310    0          --     --         --    --              reset_clear
T19   pre-e632194   sign-off timing  +1.002    0          +0.085 --         --    --              reset_clear
K12   pre-e632194   reset clear      +1.523    0          --     --         --    --              reset_clear
G23   pre-e632194   global route     --        --         --     1 edge     --    --              reset_clear
G24   pre-e632194   global route     --        --         --     2 edges    --    --              reset_clear
P21   pre-1d8e968   global placement --        --         --     --         --    --              reset_clear
G25   pre-1d8e968   global route     --        --         --     1 edge     --    --              reset_clear
G26   pre-1d8e968   global route     --        --         --     1 edge     --    --              reset_clear
T20   pre-1d8e968   sign-off timing  +1.025    0          +0.053 --         --    --              reset_clear
K13   pre-1d8e968   reset clear      +1.131    0          --     --         --    --              reset_clear
W9    pre-1d8e968   timing, power    +0.396    0          +0.070 --         --    --              reset_clear
K14   pre-1d8e968   reset clear      -0.041    -0.04      --     --         --    --              reset_clear
T21   pre-1d8e968   sign-off timing  +1.275    0          +0.060 --         --    --              reset_clear
K15   pre-1d8e968   reset clear      +1.166    0          --     --         --    --              reset_clear
G27   pre-8173a8d   global route     --        --         --     1 edge     --    --              reset_clear
W10   pre-8173a8d   timing, power    +0.519    0          +0.062 --         --    --              reset_clear
K16   pre-8173a8d   reset clear      +1.550    0          --     --         --    --              reset_clear
T22   pre-8173a8d   sign-off timing  +0.712    0          +0.070 --         --    --              reset_clear
K17   pre-8173a8d   reset clear      +1.609    0          --     --         --    --              reset_clear
W11   pre-8e9bb8f   timing, power    +0.352    0          +0.074 --         --    --              reset_clear
F33   8e9bb8f       1.4 sign-off     +1.024    0          +0.053 0          0     582,696         reset_clear
G28   8e9bb8f       global route     --        --         --     1 edge     --    --              reset_clear
F34   3da3295       2.2 sign-off     +0.436    0          +0.075 0          0     575,056         reset_clear
F35   c5b421b       3.1 sign-off     --        --         --     0          --    --              reset_clear
F36   8e9bb8f       4.1 sign-off     +1.275    0          +0.060 0          0     557,688         reset_clear
V8    8066946       4.1 views        --        --         --     --         --    --              reset_clear
G29   pre-c95f1ca   global route     --        --         --     1 edge     --    --              reset_clear
F37   be28752       3.1 sign-off     +0.887    0          +0.089 0          0     439,188         reset_clear
V9    d54a8a0       1.4 views        --        --         --     --         --    --              views_and_spares
R32   pre-07c4593   routed, flow     --        --         --     0          --    --              views_and_spares
G30   pre-07c4593   global route     --        --         --     1 edge     --    --              views_and_spares
R33   pre-07c4593   routed, flow     --        --         --     0          --    --              views_and_spares
R34   pre-07c4593   routed, flow     --        --         --     0          --    --              views_and_spares
R35   pre-07c4593   routed, flow     --        --         --     0          --    --              views_and_spares
T23   pre-07c4593   sign-off timing  +1.052    0          +0.045 --         --    --              views_and_spares
T24   pre-07c4593   sign-off timing  +0.356    0          +0.054 --         --    --              views_and_spares
T25   pre-07c4593   sign-off timing  +0.898    0          +0.068 --         --    --              views_and_spares
T26   pre-07c4593   sign-off timing  +1.133    0          +0.069 --         --    --              views_and_spares
W12   pre-07c4593   power            --        --         --     --         --    --              views_and_spares
C13   pre-07c4593   clock tree check --        --         --     --         --    --              views_and_spares
R36   pre-16e006f   routed, flow     --        --         --     0          --    --              views_and_spares
R37   pre-16e006f   routed, flow     --        --         --     0          --    --              views_and_spares
W13   pre-16e006f   power            --        --         --     --         --    --              views_and_spares
T27   pre-16e006f   sign-off timing  +1.028    0          +0.066 --         --    --              views_and_spares
R38   pre-17d1a89   routed, flow     --        --         --     0          --    --              views_and_spares
R39   pre-17d1a89   routed, flow     --        --         --     0          --    --              views_and_spares
T28   pre-17d1a89   sign-off timing  +1.286    0          +0.061 --         --    --              views_and_spares
C14   pre-17d1a89   clock tree check --        --         --     --         --    --              views_and_spares
G31   pre-fc54c66   global route     --        --         --     1 edge     --    --              views_and_spares
G32   pre-fc54c66   global route     --        --         --     1 edge     --    --              views_and_spares
R40   b2a516c       routed, flow     --        --         --     0          --    --              views_and_spares
R41   b2a516c       routed, flow     --        --         --     0          --    --              views_and_spares
R42   b2a516c       routed, flow     --        --         --     0          --    --              views_and_spares
R43   b2a516c       routed, flow     --        --         --     0          --    --              views_and_spares
T29   b2a516c       sign-off timing  +0.413    0          +0.046 --         --    --              views_and_spares
T30   b2a516c       sign-off timing  +0.415    0          +0.079 --         --    --              views_and_spares
T31   b2a516c       sign-off timing  +0.953    0          +0.088 --         --    --              views_and_spares
T32   b2a516c       sign-off timing  +0.828    0          +0.071 --         --    --              views_and_spares
W14   b2a516c       power            --        --         --     --         --    --              views_and_spares
F38   777fde5       1.4 sign-off     +0.413    0          +0.046 0          0     581,321         views_and_spares
F39   777fde5       2.2 sign-off     +0.415    0          +0.079 0          0     584,233         views_and_spares
F40   777fde5       3.1 sign-off     +0.953    0          +0.088 0          0     441,893         views_and_spares
F41   777fde5       4.1 sign-off     +0.828    0          +0.071 0          0     556,778         views_and_spares
F42   3e241d2       release run      +0.413    0          +0.046 0          0     --              release
===== ============= ================ ========= ========== ====== ========== ===== =============== ===========================

E1 and E2 give the flow's own extraction after the edit of the routed 1.0 database, with hold at the fast
corner. B1 is the 1.1 bench against the RTL of release 1.0.

W2 and W3 renew the power and IR figures of 1.0 and 1.1 (``--only power,ir --record``) over the workload's
stream window as the bench now prints it: 107.83 and 107.42 mW, IR drop 0.160% and 0.158%. B2 and B3 are the
whole 1.1 bench at core periods of 8.333 and 7.5 ns. E3 to E5 are the attempts of change 2 on the routed 1.1
database (E4 stopped with 3 router violations, so it was not timed), F10 its whole sign-off with
``--record``, and V2 its views, their check and their comparison with those of 1.1. F11 is ``make signoff`` with
``--release`` on a clean clone of release 1.2. F12 and F13 are whole sign-off runs of the 1.0 and 1.1
configurations on their unchanged layouts with the bench that prints its stream window.

S2 to S4 and P10 to P12 are runs of the 133 MHz grade at 7.5 ns with four threads, placed before any setup
repair. R3 to R7 are the grade's layouts with eight threads, with the flow's own timing after the routed repair
(setup at slow, hold at fast); G5 and G6 give the clock tree stage's timing and the edges over capacity after
the global route's repair, where they stopped. T1 to T4 are the sign-off command's timing checks alone
(``--only timing``) on R3, R4, R6 and R7. F17 is the whole sign-off of release 2.0 with ``--record`` on R7's layout, V4
its views, and F18 its release run on a clean clone.

``pre-eec6de3`` marks runs of the flow scripts as they stood before commit ``eec6de3``, on the RTL of ``d5ce66a``.
Hold was not run before the clock tree.
``pre-3d776a8`` marks runs of the layout stages from the clock tree on, as they stood before commit ``3d776a8``, on
the netlist of ``eec6de3``. From C1 on, clocks are propagated, hold is the worst of the slow and fast corners, overflow is that of the
last global route of the stage, DRC is the router's count, and cell area leaves out the SRAMs and fill. C rows
are timed on placement estimates, G rows on global routes, and R and F rows by the sign-off command on its own
extraction (setup at slow without recovery, hold over both modes).

P7 repeats the flow through detailed placement at ``ae46d01`` with the balanced synthesis mapping, and P8
with the delay mapping (``SYNTH_MAPPING=delay``). Both give the placed cell area without the SRAMs. P9 repeats P8
with the floorplan holding the frozen outline, and was judged by the floorplan, slice and name checks alone.

F5 is the whole sign-off under the locked outline goal, on F3's layout. W1, I1 and I2 are power and IR runs of
that layout over the workload's streaming frames, with the chip's straps every 200, 400 and 800 um
(``make ir-feed IR_PITCH=...``); their power and drop are in the record. F6 is ``make signoff`` with
``--record`` on a clean clone, under the final lock and with power judged over the streaming frames. F7 is
``make signoff`` with ``--release`` on a clean clone of release 1.0.

E6 to E8 are the three attempts of change 3 on the routed 1.2 database (E6 and E7 stopped with 5 router
violations, so they were not timed), F14 its whole sign-off with ``--record``, V3 its views, their check and
their comparison with those of 1.2, and B4 and B5 the 1.3 bench at the design's period and at 7.5 ns. F15
is ``make signoff`` with ``--release`` on a clean clone of ``fed1eaf``, which stopped at the synthesis of the
1.3 copy, and F16 the same on release 1.3, ``c0f1abf``.

S5 to F21 are runs of the derivative ``pxc_x2`` with eight threads (run record Derivative x2). P13 is its
placement before the setup repair that the placement stage now makes, P14 after it. C3 tapped each macro's
clock with a buffer of its own (upper macros led by 0.08 to 0.10 ns), C4 with one buffer a bank's pair, and C5
freed the first net below each gate for the second pair. G7 to G9 are global routes of the trial outline, G10
to G12 of the frozen one (G11 with Metal3 at 0.05, G12 with the input's half-select in the west column). R8, R9
and R10 give the flow's own timing after the routed repair (setup at slow, hold at fast), and F19 to F21 the
whole sign-off runs of the trial layout, the first layout on the frozen outline and the layout after C5 with
the spare table made anew. F22 is the whole sign-off of F21's layout with ``--record`` under the die area
goal, V5 the derivative's views with their check and their comparison with those of 2.0, B6 its lock, bench,
coverage and mutant checks with the bench's ``enable_pulses`` test, and T5 the gate-level runs, bench and power
with that bench (``--only gatesim,bench,power``). F23 is ``make signoff`` with ``--release`` on a clean clone of release 3.0.

S6 to V6 are runs of release 2.1 with eight threads (run record Power recovery of the 133 MHz grade). S6 is the
synthesis with clock gates, P15 its placement, C6 the tree with the builder's own slew aim and C7 the tree aimed
at 0.16 ns as a whole. G13 and G14 left one gcell edge over with Metal2 at 0.55 and 0.5, G15 routed at 0.45. R11
and R12 are the routed layouts of C6 and C7, W4 and W5 the sign-off power check alone on them (114.61 and 113.42
mW), and F24 the whole sign-off of R12 with ``--record``, stopped in its DRC step once the own checks on its
output had failed (skew 0.633 ns, spare reach 149.4 um); its setup figure is from its timing reports. C8 to C11
are trees on P15's placement: buffers at most 400 and 250 um apart, register clock pins aimed at 0.2 ns, and
leaf buffers sized within 0.15 ns at slow. P16 is the placement with the spare table made for 2.1, R13 its
routed layout with C11's tree, W6 its power check alone (113.01 mW), F25 its whole sign-off with ``--record``,
and V6 its views with their check and their comparison with those of 2.0. F26 is ``make signoff`` with
``--release`` on a clean clone of release 2.1.


S7 to V7 are runs of release 4.0 with eight threads (run record Area recovery of the 120 MHz part). S7 is the
synthesis at 8.333 ns with 2.1's gates, P17 its placement without setup repair and P18 with it, and R14 the
routed layout of P18 with the first pins and no spares, whose sign-off timing alone (``--only timing``) is T6.
G16 left one gcell edge over with the final pins and the first spare table, R15 is the routed layout with
Metal2 at 0.4 and T7 its sign-off timing, R16 the layout with the spare table for 280 um and 2.0's spread (its
reach failed at 281.2 um) and R17 the one with a spread of 30 um. F27 is the whole sign-off of R17 with
``--record`` under the die area goal, and V7 its views with their check and their comparison with those of 1.3.
F28 is ``make signoff`` with ``--release`` on a clean clone of release 4.0.
P18's WNS is after the placement's setup repair. From G16 on, the overflow is that of the routes after repair.

T8 to K9 are runs of the mend of the core reset's clear (change 4) with eight threads (run record Core reset
clear). T8 to T11 are the sign-off command's timing alone on the layouts of 1.3, 2.1, 3.0 and 4.0, rebuilt byte for
byte from their release checksums, and K1 to K4 the reset clear step on them (worst setup slack at slow over the
SRAM inputs, clock gate enables and stream outputs, with the sum of the negative slacks). C12 is 1.4's tree stage
with the stream outputs gated by the reset after the scan bypass. P19 and P20 are the placements of 2.2 and 4.1
that stopped at the accept tree. R18 to R21 are the first routed layouts of 1.4, 2.2, 3.1 and 4.1, T12 and T14 the
sign-off timing of 1.4 and 3.1 and T15 that of 4.1, which failed its slew check at nine scan enable pins (worst
2.803 ns, its other figures not kept), and K5 to K7 the step on 1.4, 2.2 and 3.1. S8 and S9 are the syntheses of
2.2 and 4.1 with CAL_CMD, CAL_ADDR and CAL_DATA ungated, G17 2.2's global route with Metal2 at 0.45, R22 and R23
the layouts of 2.2 and 4.1 that followed, T16 and T17 their sign-off timing and K8 and K9 the step on them.

F29 to F32 are the first whole sign-off runs of 1.4, 2.2, 3.1 and 4.1 with ``--record`` and their own checks: the
spare reach failed on all four, 1.4's views check missed by 14.5 ps, and 2.2 missed its power goal (114.08 mW).
The later runs are on the register file that clears at the edge. W7 is 2.2's timing and power with the calibration
registers gated again (113.93 mW), G18 and G19 the global routes of 4.1 and 1.4 with the new spare tables, W8 and
K10 2.2 with its configuration clearing at the edge too (113.62 mW), G20 to G22 the global routes of 1.4, 4.1 and
3.1 on the new tables, T18, K11, T19 and K12 the timing and step of 1.4 and 3.1, and G23 and G24 4.1's routes with
Metal4 at 0.05 and at 0. P21 is 2.2's placement stopped by a spare cluster judged at 1430.6 um and placed at 1431 um.
G25 and G26 are the routes of 1.4 and 3.1 with the skid buffer cleared asynchronously. T20, K13, W9, K14, T21 and
K15 are the timing, power and step of 1.4, 2.2 and 4.1 on those layouts (K14 missed at the held command's gate), G27
3.1's route with Metal2 at 0.3, and W10, K16, T22 and K17 2.2 with its held command ungated and 3.1 with Metal2 at
0.25. Setup and hold of the W and T runs are the sign-off command's at slow and over both corners.

W11 is 2.2's timing and power on the layout with its own spare table, which failed sign-off's slew at two scan
enables (2.52 ns). F33 to F37 are the whole sign-off runs of the releases with ``--record``, each on a clean clone
in its part of ``make signoff``: F33 (1.4), F34 (2.2, after G28 on the clone of ``8e9bb8f``) and F36 (4.1) gave
SIGNOFF PASS; F35 (3.1) failed sign-off's fanout check at ``clk_reg`` (12 leaves on the port) and was stopped in its
own checks; V8 made 4.1's views with the pin antenna step mended; G29 is 3.1's route after the port split, and F37
3.1's run on its final spare table. A run of 3.1 at ``54e6152`` shared its folder with a run that had not stopped
and was discarded.

V9 to W14 are runs on the misses of F33 and F34 with eight threads (run record Views check and spare reach of the
releases of change 4). V9 is 1.4's views check on F33's layout with each gate input timed on its own (largest
difference 2.3 ps at slow). R32 to R35 are 1.4, 2.2, 3.1 and 4.1 with spare tables that planned each register
where F33 to F37 put it as well, R33 after 2.2's route G30; T23 to T26 their sign-off timing (1.4, 2.2, 3.1,
4.1), W12 2.2's power (114.07 mW) and C13 4.1's own clock tree check (skew 0.601 ns). R36 and R37 are 2.2 and 4.1
with the first leaf sizing rule (W13: 114.23 mW; T27 and a skew of 0.591 ns for 4.1), R38 and R39 with the second
(T28 and C14: 4.1's skew 0.612 ns). G31 and G32 are the routes of 1.4 and 2.2 with the tables that keep their
centres, and R40 to R43 the layouts of 1.4, 2.2, 3.1 and 4.1 that followed, with their sign-off timing T29 to T32
and 2.2's power W14 (113.84 mW). The routed layouts report no flow timing here; their figures are the T runs'.

F38 to F41 are the whole sign-off runs of 1.4, 2.2, 3.1 and 4.1 with ``--record``, each one part of ``make signoff``
on a clean clone, on the layouts of R40 to R43 rebuilt byte for byte: SIGNOFF PASS with 30 checks on each, with
their own checks, proofs and views passing in the same makes. F42 is the whole ``make signoff`` with ``--release`` on a clean
clone of ``3e241d2`` (run record Releases); its WNS and hold are 1.4's.
