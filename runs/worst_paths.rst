Worst paths of the signed-off layouts
=====================================

``scripts/worst_paths.py`` takes the worst path of one of sign-off's path reports (the func mode's
setup report at SS and hold reports at FF and SS) and gives its start, end and slack, and how its time
splits between the launch clock's latency, the data path, the capture clock's latency and the rest of
the check. Sign-off's reports list output pins only, so each wire counts with the cell that it feeds,
except the wire into the end pin. Latencies are in ps from the clock edge; skew is the capture latency
less the launch latency.

The grade of commit fafb377
---------------------------

From the grade's whole sign-off run with ``--record`` on the layout of commit fafb377 (SIGNOFF OPEN,
27 checks passed, the goals check open on the listed pass-time miss).

Grade, setup at SS
~~~~~~~~~~~~~~~~~~

::

    start   u_prefix.limb_select[3][6]$_DFF_P_
    end     u_prefix.ck_bl[118]$_DFF_P_
    group   clk (max), slack 48.3 ps
    launch clock latency 390.1, data path 701.4 (end wire 0.0), capture clock latency 338.8 after the edge at 833.0, skew -51.3, uncertainty -30.0, common path 19.3, library -21.6 (ps)
        0.0198    0.0014    0.3901 ^ u_prefix.limb_select[3][6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
        1    2.3419    0.0342    0.0564    0.4464 v u_prefix.limb_select[3][6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
        17   11.6636    0.0381    0.0242    0.4706 ^ _067182_/Y (INVx4_ASAP7_75t_SL)
        8    4.9415    0.0456    0.0297    0.5004 v rebuffer3587/Y (INVx1_ASAP7_75t_SL)
        1    1.6756    0.0241    0.0493    0.5497 v _079081_/Y (AO32x1_ASAP7_75t_L)
        2    1.2005    0.0638    0.0559    0.6055 ^ _079082_/SN (FAx1_ASAP7_75t_L)
        ... 19 more lines

Grade, hold at FF
~~~~~~~~~~~~~~~~~

::

    start   rec_data[254]
    end     u_ingest.staged_noncanonical[3]$_DFF_P_
    group   clk (min), slack 2.8 ps
    launch clock latency 226.4, data path 49.9 (end wire 1.1), capture clock latency 259.6 after the edge at 0.0, skew +33.2, uncertainty 10.0, common path 0.0, library 4.0 (ps)
        0.0107    0.0009    0.2264 ^ u_mul_array.res_tag[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        0.0000    0.2264 v input external delay
        1    0.7173    0.0067    0.0006    0.2270 v rec_data[254] (in)
        2    1.3844    0.0053    0.0090    0.2360 v input47128/Y (BUFx3_ASAP7_75t_SL)
        1    1.0003    0.0074    0.0156    0.2516 v _068550_/Y (AND5x1_ASAP7_75t_R)
        1    0.6940    0.0063    0.0110    0.2627 v _068555_/Y (AO32x1_ASAP7_75t_SL)
        ... 2 more lines

Grade, hold at SS
~~~~~~~~~~~~~~~~~

::

    start   u_cycle_store.index_held[1][93]$_DFF_P_
    end     u_cycle_store.index_held[1][112]$_DFF_P_
    group   clk (min), slack 21.5 ps
    launch clock latency 343.7, data path 43.4 (end wire 0.2), capture clock latency 393.7 after the edge at 0.0, skew +50.0, uncertainty 10.0, common path -44.3, library 6.2 (ps)
        0.0156    0.0008    0.3437 ^ u_cycle_store.index_held[1][93]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
        2    4.7900    0.0254    0.0432    0.3869 v u_cycle_store.index_held[1][93]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
        0.0254    0.0002    0.3871 v u_cycle_store.index_held[1][112]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)

The grade's worst setup path now runs from the prefix unit's limb select into a checkpoint bit, as A0's
does, with 701.4 ps of data path. Its worst hold at FF is an ingest input into its staging register,
and at SS a scan hop inside the cycle store.

Release 1.4's layouts (commit da40c33)
--------------------------------------

A0's, B0's and the grade's from the first release run of commit 650c87f (A0 and the grade SIGNOFF PASS
with 29 checks each; B0 passed 29 checks and failed only its record), B1's from the release run of
commit 31db018 (SIGNOFF PASS), whose A0, B0 and grade DEFs are the same files (runs/release_1_4.rst).

A0, setup at SS
~~~~~~~~~~~~~~~

::

    start   u_prefix.limb_select[2][3]$_DFF_P_
    end     u_prefix.ck_bl[79]$_DFF_P_
    group   clk (max), slack 56.2 ps
    launch clock latency 332.2, data path 792.0 (end wire 0.0), capture clock latency 281.3 after the edge at 937.0, skew -50.9, uncertainty -30.0, common path 14.2, library -22.0 (ps)
        0.0228    0.0015    0.3322 ^ u_prefix.limb_select[2][3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
        1    1.2049    0.0252    0.0527    0.3849 ^ u_prefix.limb_select[2][3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
        2    2.4602    0.0160    0.0107    0.3956 v rebuffer35206/Y (INVx2_ASAP7_75t_SL)
        32   24.3564    0.0378    0.0315    0.4270 v rebuffer34743/Y (BUFx6f_ASAP7_75t_SL)
        18   12.6636    0.0420    0.0290    0.4560 ^ rebuffer36610/Y (INVx4_ASAP7_75t_SL)
        1    0.6014    0.0139    0.0283    0.4843 ^ _071228_/Y (AO21x1_ASAP7_75t_L)
        ... 18 more lines

A0, hold at FF
~~~~~~~~~~~~~~

::

    start   u_suffix_builder.g_lane[1].take_older[3]$_DFF_P_
    end     u_suffix_builder.g_lane[1].take_last[2]$_DFF_P_
    group   clk (min), slack 5.2 ps
    launch clock latency 196.8, data path 31.5 (end wire 2.7), capture clock latency 229.8 after the edge at 0.0, skew +33.0, uncertainty 5.0, common path -18.3, library 6.6 (ps)
        0.0139    0.0019    0.1968 ^ u_suffix_builder.g_lane[1].take_older[3]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
        2   11.7513    0.0218    0.0288    0.2256 v u_suffix_builder.g_lane[1].take_older[3]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
        0.0231    0.0027    0.2284 v u_suffix_builder.g_lane[1].take_last[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_SL)

A0, hold at SS
~~~~~~~~~~~~~~

::

    start   u_suffix_builder.g_lane[1].take_older[3]$_DFF_P_
    end     u_suffix_builder.g_lane[1].take_last[2]$_DFF_P_
    group   clk (min), slack 15.8 ps
    launch clock latency 281.3, data path 54.7 (end wire 2.7), capture clock latency 334.4 after the edge at 0.0, skew +53.1, uncertainty 5.0, common path -28.3, library 9.1 (ps)
        0.0204    0.0017    0.2813 ^ u_suffix_builder.g_lane[1].take_older[3]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
        2   11.1700    0.0383    0.0520    0.3333 v u_suffix_builder.g_lane[1].take_older[3]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
        0.0390    0.0027    0.3360 v u_suffix_builder.g_lane[1].take_last[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_SL)

A0's worst setup path runs from the prefix unit's limb select into a challenge product bit, through a
select buffered to 32 loads. Its worst hold at FF, as at SS, is a scan hop inside the builder's lane 1
(QN to SI), where the capture branch is 33.0 ps later than the launch.

B0, setup at SS
~~~~~~~~~~~~~~~

::

    start   u_prefix.limb_select[2][3]$_DFF_P_
    end     u_prefix.ck_bl[79]$_DFF_P_
    group   clk (max), slack 56.2 ps
    launch clock latency 332.2, data path 792.0 (end wire 0.0), capture clock latency 281.3 after the edge at 937.0, skew -50.9, uncertainty -30.0, common path 14.2, library -22.0 (ps)
        0.0228    0.0015    0.3322 ^ u_prefix.limb_select[2][3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
        1    1.2049    0.0252    0.0527    0.3849 ^ u_prefix.limb_select[2][3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
        2    2.4602    0.0160    0.0107    0.3956 v rebuffer35206/Y (INVx2_ASAP7_75t_SL)
        32   24.3564    0.0378    0.0315    0.4270 v rebuffer34743/Y (BUFx6f_ASAP7_75t_SL)
        18   12.6636    0.0420    0.0290    0.4560 ^ rebuffer36610/Y (INVx4_ASAP7_75t_SL)
        1    0.6014    0.0139    0.0283    0.4843 ^ _071228_/Y (AO21x1_ASAP7_75t_L)
        ... 18 more lines

B0, hold at FF
~~~~~~~~~~~~~~

::

    start   u_prefix.transport_data[72]$_DFF_P_
    end     u_prefix.capture_data[77]$_DFF_P_
    group   clk (min), slack 4.7 ps
    launch clock latency 197.8, data path 31.6 (end wire 0.1), capture clock latency 226.9 after the edge at 0.0, skew +29.1, uncertainty 10.0, common path -17.5, library 5.3 (ps)
        0.0115    0.0008    0.1978 ^ u_prefix.transport_data[72]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        3    2.0847    0.0185    0.0315    0.2293 v u_prefix.transport_data[72]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        0.0185    0.0001    0.2294 v u_prefix.capture_data[77]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)

B0, hold at SS
~~~~~~~~~~~~~~

::

    start   u_round_acc.round[0]$_DFFE_PP_
    end     u_prefix.accepted_y$_DFF_P_
    group   clk (min), slack 11.4 ps
    launch clock latency 281.7, data path 61.4 (end wire 1.6), capture clock latency 335.4 after the edge at 0.0, skew +53.7, uncertainty 10.0, common path -14.2, library 0.5 (ps)
        0.0177    0.0012    0.2817 ^ u_round_acc.round[0]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_SL)
        5    3.8198    0.0229    0.0439    0.3257 ^ u_round_acc.round[0]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)
        10    8.7175    0.0281    0.0159    0.3416 v _061960_/Y (INVx3_ASAP7_75t_SL)
        0.0285    0.0016    0.3432 v u_prefix.accepted_y$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

B0 keeps A0's setup path (+56.2 ps): the ECO touched none of its cells. Its worst hold at FF is a prefix
capture register with B0's 10 ps of uncertainty.

Grade, setup at SS
~~~~~~~~~~~~~~~~~~

::

    start   rec_data[255]
    end     u_ingest.staged_noncanonical[3]$_DFF_P_
    group   clk (max), slack 38.8 ps
    the start is a port: its external delay of 418.0 ps counts from the launch clock's latency at the SDC's reference register
    launch clock latency 400.6, data path 272.1 (end wire 0.0), capture clock latency 345.4 after the edge at 833.0, skew -55.2, uncertainty -30.0, common path 0.0, library -18.8 (ps)
        0.0396    0.0042    0.4006 ^ u_suffix_builder.g_pending[0].u[45]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        0.4180    0.8186 v input external delay
        1    0.5414    0.0148    0.0011    0.8198 v rec_data[255] (in)
        1    1.3436    0.0329    0.0615    0.8812 v input48252/Y (HB2xp67_ASAP7_75t_R)
        1    0.3248    0.0173    0.0569    0.9382 v hold51088/Y (HB2xp67_ASAP7_75t_R)
        3    1.6052    0.0315    0.0421    0.9803 v hold51089/Y (HB1xp67_ASAP7_75t_R)
        ... 3 more lines

Grade, hold at FF
~~~~~~~~~~~~~~~~~

::

    start   chal_data[105]
    end     u_prefix.capture_data[105]$_DFF_P_
    group   clk (min), slack 3.6 ps
    launch clock latency 234.7, data path 50.2 (end wire 0.6), capture clock latency 269.2 after the edge at 0.0, skew +34.5, uncertainty 10.0, common path 0.0, library 2.1 (ps)
        0.0135    0.0003    0.2347 ^ u_ingest.staged_data[76]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        0.0000    0.2347 v input external delay
        1    0.7120    0.0067    0.0006    0.2353 v chal_data[105] (in)
        1    8.1926    0.0196    0.0152    0.2505 v input47957/Y (BUFx3_ASAP7_75t_R)
        1    2.2682    0.0209    0.0216    0.2721 ^ rebuffer44615/Y (INVx1_ASAP7_75t_R)
        1    2.1763    0.0163    0.0122    0.2843 v rebuffer44616/Y (INVx1_ASAP7_75t_R)
        ... 1 more lines

Grade, hold at SS
~~~~~~~~~~~~~~~~~

::

    start   u_mul_array.stage3_count[0]$_DFF_P_
    end     u_mul_array.operand_ext$_DFF_P_
    group   clk (min), slack 21.3 ps
    launch clock latency 348.8, data path 40.0 (end wire 0.1), capture clock latency 401.2 after the edge at 0.0, skew +52.4, uncertainty 10.0, common path -52.1, library 8.4 (ps)
        0.0175    0.0009    0.3488 ^ u_mul_array.stage3_count[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
        4    2.1782    0.0194    0.0399    0.3888 v u_mul_array.stage3_count[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
        0.0194    0.0001    0.3888 v u_mul_array.operand_ext$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)

The grade's worst setup end is an ingest input again (``rec_data[255]``, 418 ps of external delay
from the launch clock's latency at its reference register, then 272.1 ps inside the block). Its worst hold at FF is a challenge data input into its capture register.

B1, setup at SS
~~~~~~~~~~~~~~~

::

    start   u_prefix.limb_select[2][3]$_DFF_P_
    end     u_prefix.ck_bl[79]$_DFF_P_
    group   clk (max), slack 56.0 ps
    launch clock latency 332.4, data path 792.0 (end wire 0.0), capture clock latency 281.3 after the edge at 937.0, skew -51.1, uncertainty -30.0, common path 14.2, library -22.0 (ps)
        0.0228    0.0015    0.3324 ^ u_prefix.limb_select[2][3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
        1    1.2049    0.0252    0.0527    0.3850 ^ u_prefix.limb_select[2][3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
        2    2.4602    0.0160    0.0107    0.3957 v rebuffer35206/Y (INVx2_ASAP7_75t_SL)
        32   24.3564    0.0378    0.0315    0.4272 v rebuffer34743/Y (BUFx6f_ASAP7_75t_SL)
        18   12.6636    0.0420    0.0290    0.4562 ^ rebuffer36610/Y (INVx4_ASAP7_75t_SL)
        1    0.6014    0.0139    0.0283    0.4845 ^ _071228_/Y (AO21x1_ASAP7_75t_L)
        ... 18 more lines

B1, hold at FF
~~~~~~~~~~~~~~

::

    start   u_prefix.transport_data[72]$_DFF_P_
    end     u_prefix.capture_data[77]$_DFF_P_
    group   clk (min), slack 4.7 ps
    launch clock latency 197.8, data path 31.6 (end wire 0.1), capture clock latency 226.9 after the edge at 0.0, skew +29.1, uncertainty 10.0, common path -17.5, library 5.3 (ps)
        0.0115    0.0008    0.1978 ^ u_prefix.transport_data[72]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        3    2.0847    0.0185    0.0315    0.2293 v u_prefix.transport_data[72]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        0.0185    0.0001    0.2294 v u_prefix.capture_data[77]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)

B1, hold at SS
~~~~~~~~~~~~~~

::

    start   u_round_acc.round[0]$_DFFE_PP_
    end     u_prefix.accepted_y$_DFF_P_
    group   clk (min), slack 11.4 ps
    launch clock latency 281.8, data path 61.4 (end wire 1.6), capture clock latency 335.5 after the edge at 0.0, skew +53.7, uncertainty 10.0, common path -14.2, library 0.5 (ps)
        0.0177    0.0012    0.2818 ^ u_round_acc.round[0]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_SL)
        5    3.8198    0.0229    0.0439    0.3257 ^ u_round_acc.round[0]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)
        10    8.7437    0.0282    0.0159    0.3416 v _061960_/Y (INVx3_ASAP7_75t_SL)
        0.0285    0.0016    0.3432 v u_prefix.accepted_y$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

B1's worst ends are B0's: the same setup path at 56.0 ps, 0.2 ps under B0's since its launch clock
arrives 0.2 ps later, and the same hold paths (4.7 ps at FF, 11.4 ps at SS). No changed net lies on
them; runs/spares_b1.rst gives the slack and transition of each changed net.

Layouts with spare islands (A0 and B0 of commit c5df5ae, grade of commit ff6edca)
-------------------------------------------------------------------------------------

From the sign-off runs with ``--record`` on these layouts (A0 SIGNOFF PASS with 28 checks, B0 with 29,
the grade with 28).

A0, setup at SS
~~~~~~~~~~~~~~~

::

    start   u_round_acc.fold_value[64]$_DFF_P_
    end     u_round_acc.g_lane[1].sum[81]$_DFF_P_
    group   clk (max), slack 59.5 ps
    launch clock latency 334.6, data path 779.9 (end wire 0.0), capture clock latency 274.9 after the edge at 937.0, skew -59.7, uncertainty -30.0, common path 26.2, library -34.2 (ps)
        0.0208    0.0016    0.3346 ^ u_round_acc.fold_value[64]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
        1    1.2007    0.0251    0.0523    0.3869 ^ u_round_acc.fold_value[64]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
        7    7.5078    0.0352    0.0197    0.4065 v rebuffer37391/Y (INVx2_ASAP7_75t_SL)
        3    1.9451    0.0150    0.0307    0.4373 v _062785_/Y (AND2x2_ASAP7_75t_SL)
        1    1.7913    0.0226    0.0146    0.4519 ^ _062786_/Y (INVx1_ASAP7_75t_SL)
        3    1.6186    0.0947    0.0854    0.5373 ^ _071372_/SN (FAx1_ASAP7_75t_R)
        3    1.6679    0.0219    0.0501    0.5874 ^ _078729_/Y (AND2x2_ASAP7_75t_R)
        4    2.3606    0.0222    0.0300    0.6174 ^ _078732_/Y (AND2x2_ASAP7_75t_L)
        ... 19 more lines

The round accumulator's lane-1 sum, as in release 1.2's A0, now with 59.5 ps to spare.

B0, hold at FF
~~~~~~~~~~~~~~

::

    start   apb_paddr[10]
    end     u_apb_bridge.hold_addr[10]$_DFFE_PP_
    group   pclk (min), slack 1.8 ps
    launch clock latency 71.0, data path 25.9 (end wire 0.1), capture clock latency 80.4 after the edge at 0.0, skew +9.4, uncertainty 10.0, common path 0.0, library 4.7 (ps)
        0.0100    0.0007    0.0710 ^ u_apb_bridge.apb_prdata[29]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_R)
        0.0000    0.0710 v input external delay
        1    0.5545    0.0065    0.0005    0.0715 v apb_paddr[10] (in)
        1    0.8739    0.0055    0.0123    0.0838 v input35167/Y (BUFx2_ASAP7_75t_R)
        1    0.8633    0.0075    0.0130    0.0969 v _071996_/Y (AO32x1_ASAP7_75t_R)
        0.0075    0.0001    0.0970 v u_apb_bridge.hold_addr[10]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)

An APB address input into the bridge's held address on pclk: with 0 ps of input delay and B0's 10 ps
of uncertainty it keeps 1.8 ps. The ECO's extraction read it over its 5 ps margin, so it took no
delay cell.

Grade, hold at FF
~~~~~~~~~~~~~~~~~

::

    start   spare_i46_clk_flop_0
    end     u_mul_array.sum_b[0][1]$_DFF_P_
    group   clk (min), slack 4.7 ps
    launch clock latency 272.3, data path 35.0 (end wire 0.1), capture clock latency 307.1 after the edge at 0.0, skew +34.8, uncertainty 10.0, common path -22.0, library 7.5 (ps)
        0.0159    0.0024    0.2723 ^ spare_i46_clk_flop_0/CLK (SDFHx1_ASAP7_75t_R)
        1    0.7895    0.0132    0.0349    0.3073 v spare_i46_clk_flop_0/QN (SDFHx1_ASAP7_75t_R)
        0.0132    0.0001    0.3073 v u_mul_array.sum_b[0][1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)

A scan hop from a spare flop of island i46 into the array's next register of its chain.

B1 (mapped onto the B0 above)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup at SS:

::

    start   u_round_acc.fold_value[64]$_DFF_P_
    end     u_round_acc.g_lane[1].sum[81]$_DFF_P_
    group   clk (max), slack 59.5 ps
    launch clock latency 334.6, data path 779.9 (end wire 0.0), capture clock latency 275.0 after the edge at 937.0, skew -59.6, uncertainty -30.0, common path 26.2, library -34.2 (ps)
        0.0208    0.0016    0.3346 ^ u_round_acc.fold_value[64]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
        1    1.2007    0.0251    0.0523    0.3869 ^ u_round_acc.fold_value[64]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
        7    7.5078    0.0352    0.0197    0.4066 v rebuffer37391/Y (INVx2_ASAP7_75t_SL)
        3    1.9451    0.0150    0.0307    0.4373 v _062785_/Y (AND2x2_ASAP7_75t_SL)
        1    1.7913    0.0226    0.0146    0.4519 ^ _062786_/Y (INVx1_ASAP7_75t_SL)
        3    1.6186    0.0947    0.0854    0.5373 ^ _071372_/SN (FAx1_ASAP7_75t_R)
        3    1.6679    0.0219    0.0501    0.5874 ^ _078729_/Y (AND2x2_ASAP7_75t_R)
        4    2.3606    0.0222    0.0300    0.6174 ^ _078732_/Y (AND2x2_ASAP7_75t_L)
        ... 19 more lines

Hold at FF:

::

    start   apb_paddr[10]
    end     u_apb_bridge.hold_addr[10]$_DFFE_PP_
    group   pclk (min), slack 1.8 ps
    launch clock latency 71.1, data path 25.9 (end wire 0.1), capture clock latency 80.5 after the edge at 0.0, skew +9.4, uncertainty 10.0, common path 0.0, library 4.7 (ps)
        0.0100    0.0007    0.0711 ^ u_apb_bridge.apb_prdata[29]$_DFFE_PP_/CLK (SDFHx4_ASAP7_75t_R)
        0.0000    0.0711 v input external delay
        1    0.5545    0.0065    0.0005    0.0716 v apb_paddr[10] (in)
        1    0.8739    0.0055    0.0123    0.0839 v input35167/Y (BUFx2_ASAP7_75t_R)
        1    0.8633    0.0075    0.0130    0.0970 v _071996_/Y (AO32x1_ASAP7_75t_R)
        0.0075    0.0001    0.0971 v u_apb_bridge.hold_addr[10]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)


Speed grade 9600 (layout of commit e2fd8f9)
-------------------------------------------

From the grade's sign-off run with ``--record`` on that layout (SIGNOFF PASS, 28 checks, 0.833 ns and
10 ps hold uncertainty).

Setup at SS
~~~~~~~~~~~

::

    start   rec_data[182]
    end     u_ingest.staged_noncanonical[1]$_DFF_P_
    group   clk (max), slack 50.5 ps
    the start is a port: its external delay of 418.0 ps counts from the launch clock's latency at the SDC's reference register
    launch clock latency 350.8, data path 254.3 (end wire 0.1), capture clock latency 302.6 after the edge at 833.0, skew -48.2, uncertainty -30.0, common path 0.0, library -32.0 (ps)
        0.0310    0.0020    0.3508 ^ u_round_acc.wr_addr[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        0.4180    0.7688 ^ input external delay
        1    0.6301    0.0134    0.0014    0.7702 ^ rec_data[182] (in)
        2    2.6483    0.0182    0.0218    0.7920 ^ input47767/Y (BUFx2_ASAP7_75t_SL)
        1    0.6279    0.0156    0.0280    0.8200 ^ _070418_/Y (AND4x1_ASAP7_75t_SL)
        1    0.4109    0.0210    0.0540    0.8740 ^ _070419_/Y (AND5x1_ASAP7_75t_R)
        1    0.6598    0.0209    0.0331    0.9070 ^ hold51279/Y (HB1xp67_ASAP7_75t_R)
        1    0.5481    0.0228    0.0562    0.9633 ^ _070421_/Y (AND5x1_ASAP7_75t_R)
        1    0.7610    0.0168    0.0249    0.9881 ^ _070426_/Y (AO32x1_ASAP7_75t_SL)
        1    0.6622    0.0136    0.0348    1.0230 ^ hold51625/Y (BUFx4_ASAP7_75t_R)
        0.0136    0.0001    1.0231 ^ u_ingest.staged_noncanonical[1]$_DFF_P_/D (SDFHx3_ASAP7_75t_R)

The worst setup end is an ingest input: the 418 ps budget leaves 254 ps inside the block, which the
weight's canonical check (an AND tree over each limb) and two hold cells from the FF repair take. The
worst register-to-register path, the prefix unit's update select into BL_c
(``u_prefix.limb_select[1][4]`` to ``u_prefix.ck_bl[49]``), has +82.6 ps in the same run.

Hold at FF
~~~~~~~~~~

::

    start   u_mul_array.combine_sum[2][3]$_DFFE_PP_
    end     u_mul_array.combine_carry[2][14]$_DFFE_PP_
    group   clk (min), slack 5.0 ps
    launch clock latency 209.8, data path 38.4 (end wire 0.7), capture clock latency 241.5 after the edge at 0.0, skew +31.7, uncertainty 10.0, common path -14.5, library 6.2 (ps)
        0.0228    0.0014    0.2098 ^ u_mul_array.combine_sum[2][3]$_DFFE_PP_/CLK (SDFHx2_ASAP7_75t_L)
        4    3.6567    0.0205    0.0377    0.2475 v u_mul_array.combine_sum[2][3]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_L)
        0.0206    0.0007    0.2482 v u_mul_array.combine_carry[2][14]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)

A scan hop inside the array's combine registers: the capture branch is 31.7 ps later than the launch,
and the hop holds no delay cell because it meets the 10 ps uncertainty with 5.0 ps to spare.

A0, release 1.2 layout (commit 88226c1)
---------------------------------------

From the sign-off run of ``make signoff`` on that layout (SIGNOFF PASS, 28 checks).

Setup at SS
~~~~~~~~~~~

::

    start   u_mul_array.res_data[64]$_DFFE_PP_
    end     u_prefix.ck_bl[93]$_DFF_P_
    group   clk (max), slack 58.8 ps
    launch clock latency 350.5, data path 787.0 (end wire 0.1), capture clock latency 301.5 after the edge at 937.0, skew -49.0, uncertainty -30.0, common path 21.2, library -33.2 (ps)
        0.0285    0.0016    0.3505 ^ u_mul_array.res_data[64]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
        1    0.7025    0.0203    0.0503    0.4008 ^ u_mul_array.res_data[64]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
        5    9.3213    0.0374    0.0302    0.4311 ^ rebuffer31385/Y (BUFx3_ASAP7_75t_SL)
        3    1.8395    0.0240    0.0159    0.4470 v rebuffer532/Y (INVx1_ASAP7_75t_SL)
        3    2.0829    0.0249    0.0382    0.4852 v _062136_/Y (AO32x1_ASAP7_75t_SL)
        2    2.2043    0.0179    0.0270    0.5122 v _062137_/Y (OR2x2_ASAP7_75t_SL)
        2    1.1775    0.0627    0.0311    0.5433 ^ _062161_/CON (FAx1_ASAP7_75t_L)
        1    1.5823    0.0282    0.0161    0.5594 v _062162_/Y (INVx1_ASAP7_75t_SL)
        2    1.2733    0.0667    0.0477    0.6071 ^ _062163_/SN (FAx1_ASAP7_75t_SL)
        2    1.4912    0.0285    0.0158    0.6229 v _062164_/Y (INVx1_ASAP7_75t_SL)
        3    2.0183    0.0173    0.0338    0.6567 v _062274_/Y (OR2x2_ASAP7_75t_L)
        3    1.8358    0.0221    0.0326    0.6893 v _062276_/Y (OR3x1_ASAP7_75t_SL)
        3    1.9024    0.0245    0.0358    0.7251 v _062278_/Y (AO221x1_ASAP7_75t_SL)
        2    1.2785    0.0134    0.0247    0.7498 v _062280_/Y (OR2x2_ASAP7_75t_SL)
        3    2.4645    0.0177    0.0259    0.7757 v _062281_/Y (OR2x2_ASAP7_75t_SL)
        3    2.0643    0.0291    0.0170    0.7927 ^ _062282_/Y (NOR2x1_ASAP7_75t_SL)
        3    1.8985    0.0270    0.0299    0.8226 ^ _062283_/Y (AND3x1_ASAP7_75t_SL)
        6    5.1622    0.0359    0.0379    0.8605 ^ _062286_/Y (AND3x2_ASAP7_75t_SL)
        5    4.3119    0.0286    0.0303    0.8908 ^ _071418_/Y (AND2x2_ASAP7_75t_SL)
        5    4.4298    0.0322    0.0374    0.9282 ^ _079164_/Y (AND3x2_ASAP7_75t_SL)
        3    2.4761    0.0449    0.0560    0.9842 ^ _094204_/Y (AND3x1_ASAP7_75t_R)
        3    2.2911    0.0220    0.0344    1.0186 ^ _094207_/Y (AND2x2_ASAP7_75t_L)
        3    2.1363    0.0216    0.0136    1.0322 v _094211_/Y (NAND2x1_ASAP7_75t_SL)
        2    1.1127    0.0125    0.0249    1.0571 v _094215_/Y (OR2x2_ASAP7_75t_SL)
        1    0.5760    0.0096    0.0238    1.0810 v _094217_/Y (AND2x2_ASAP7_75t_L)
        1    0.6000    0.0196    0.0406    1.1216 v _098153_/Y (OA332x1_ASAP7_75t_L)
        1    0.7444    0.0169    0.0160    1.1376 ^ _098154_/Y (INVx1_ASAP7_75t_R)
        0.0169    0.0001    1.1377 ^ u_prefix.ck_bl[93]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)

- Dominant part: the data path, 787 ps through 25 cells of the challenge product's carry logic from a
  multiplier result register into a prefix checkpoint. The clock costs 28 ps: 49 ps between the late
  launch and the early capture, of which the common path gives back 21.2 ps. The two registers' mean
  arrivals differ by 1.4 ps, so the rest is on-chip variation on the 170 ps or so of tree that the
  two do not share.
- Next: nothing is needed for the 50 ps target. More would come from a shorter tree (less variation)
  or from placing the checkpoint registers under the same branch as the result registers.

Hold at FF
~~~~~~~~~~

::

    start   u_mul_array.res_data[83]$_DFFE_PP_
    end     u_mul_array.sum_a[1][3]$_DFFE_PP_
    group   clk (min), slack 6.4 ps
    launch clock latency 197.2, data path 30.2 (end wire 0.5), capture clock latency 226.1 after the edge at 0.0, skew +28.9, uncertainty 5.0, common path -16.2, library 6.1 (ps)
        0.0147    0.0008    0.1972 ^ u_mul_array.res_data[83]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
        2    3.1150    0.0212    0.0297    0.2269 v u_mul_array.res_data[83]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
        0.0213    0.0005    0.2274 v u_mul_array.sum_a[1][3]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)

- Dominant part: the clock, on a scan hop inside the multiplier array between two free-tree registers
  7 um apart on different leaf buffers: 28.9 ps between the early launch and the late capture, of
  which the common path gives back 16.2 ps. The hop is within one branch; no worst hold path crosses
  branches now.
- Next: none for A0, which meets its limit with 6.4 ps; B0's ECO brings such ends to its margin.

Hold at SS
~~~~~~~~~~

::

    start   u_mul_array.res_data[83]$_DFFE_PP_
    end     u_mul_array.sum_a[1][3]$_DFFE_PP_
    group   clk (min), slack 16.2 ps
    launch clock latency 301.8, data path 53.7 (end wire 0.4), capture clock latency 351.2 after the edge at 0.0, skew +49.4, uncertainty 5.0, common path -26.0, library 9.1 (ps)
        0.0251    0.0007    0.3018 ^ u_mul_array.res_data[83]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
        2    2.6502    0.0366    0.0533    0.3551 v u_mul_array.res_data[83]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
        0.0366    0.0004    0.3555 v u_mul_array.sum_a[1][3]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)

- The same hop, with 16.2 ps.

B0 on the A0 of release 1.2
---------------------------

From B0's sign-off run of ``make signoff-b0`` at commit 88226c1 (SIGNOFF PASS, 29 checks), with B0's
10 ps hold uncertainty.

Setup at SS
~~~~~~~~~~~

The same path as A0's, +58.8 ps: the ECO touched none of its cells.

Hold at FF
~~~~~~~~~~

::

    start   u_cycle_store.weight_held[2][18]$_DFF_P_
    end     u_cycle_store.index_held[3][105]$_DFF_P_
    group   clk (min), slack 4.7 ps
    launch clock latency 194.8, data path 43.2 (end wire 0.7), capture clock latency 228.2 after the edge at 0.0, skew +33.4, uncertainty 10.0, common path -10.0, library 5.1 (ps)
        0.0137    0.0006    0.1948 ^ u_cycle_store.weight_held[2][18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        2    2.8565    0.0252    0.0425    0.2374 v u_cycle_store.weight_held[2][18]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        0.0253    0.0007    0.2381 v u_cycle_store.index_held[3][105]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)

- Dominant part: the clock, on a scan hop inside the cycle store between two free-tree registers
  11 um apart on different leaf buffers: 33.4 ps between the early launch and the late capture, of
  which the common path gives back 10.0 ps. Their mean arrivals differ by 4.0 ps at FF; the rest is
  on-chip variation. The ECO brought the end to its 5 ps margin on its own extraction, and sign-off
  reads +4.7 ps.
- Next: none needed. Stitching by leaf buffer inside a branch would shorten such hops' skew further.

Hold at SS
~~~~~~~~~~

::

    start   u_mul_array.res_data[5]$_DFFE_PP_
    end     u_mul_array.combine_carry[1][14]$_DFFE_PP_
    group   clk (min), slack 16.8 ps
    launch clock latency 298.3, data path 50.2 (end wire 0.1), capture clock latency 349.0 after the edge at 0.0, skew +50.7, uncertainty 10.0, common path -34.7, library 7.5 (ps)
        0.0175    0.0009    0.2983 ^ u_mul_array.res_data[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
        3    2.2662    0.0337    0.0501    0.3484 v u_mul_array.res_data[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
        0.0337    0.0001    0.3486 v u_mul_array.combine_carry[1][14]$_DFFE_PP_/SI (SDFHx2_ASAP7_75t_R)

- A scan hop inside the multiplier array's free-tree registers, with 16.8 ps.

A0, release 1.1 layout (commit 72f6d33)
---------------------------------------

From the sign-off run of ``make signoff`` on that layout (SIGNOFF PASS, 28 checks).

Setup at SS
~~~~~~~~~~~

::

    start   u_prefix.ck_xr[64]$_DFF_P_
    end     u_prefix.ck_bl[76]$_DFF_P_
    group   clk (max), slack 27.9 ps
    launch clock latency 350.8, data path 819.8 (end wire 0.1), capture clock latency 299.0 after the edge at 937.0, skew -51.8, uncertainty -30.0, common path 27.7, library -35.2 (ps)
        0.0315    0.0009    0.3508 ^ u_prefix.ck_xr[64]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        4    3.5166    0.0690    0.1102    0.4610 ^ u_prefix.ck_xr[64]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        6    3.6533    0.0476    0.0362    0.4972 v rebuffer27712/Y (INVx1_ASAP7_75t_L)
        1    2.1393    0.0283    0.0519    0.5491 v _061931_/Y (AO32x1_ASAP7_75t_L)
        3    2.6408    0.0870    0.0492    0.5982 ^ _062013_/CON (FAx1_ASAP7_75t_L)
        2    1.4638    0.0575    0.0309    0.6292 v _062013_/SN (FAx1_ASAP7_75t_L)
        2    1.3137    0.0153    0.0359    0.6650 v _062072_/Y (OR2x2_ASAP7_75t_L)
        4    3.2844    0.0250    0.0387    0.7037 v _062074_/Y (MAJx2_ASAP7_75t_L)
        2    2.0594    0.0292    0.0542    0.7579 v _062078_/Y (AO331x1_ASAP7_75t_L)
        2    3.3550    0.0231    0.0382    0.7961 v _062082_/Y (OA21x2_ASAP7_75t_L)
        2    2.1198    0.0353    0.0235    0.8196 ^ _071619_/Y (OAI21x1_ASAP7_75t_L)
        2    1.2644    0.0186    0.0236    0.8432 ^ _071620_/Y (AO21x1_ASAP7_75t_SL)
        4    3.4301    0.0236    0.0258    0.8690 ^ _071622_/Y (AO21x2_ASAP7_75t_SL)
        4    2.5724    0.0314    0.0276    0.8966 ^ _079153_/Y (AO21x1_ASAP7_75t_SL)
        4    2.5153    0.0309    0.0269    0.9235 ^ _079154_/Y (AO21x1_ASAP7_75t_SL)
        3    2.1291    0.0290    0.0317    0.9552 ^ _079155_/Y (AO32x1_ASAP7_75t_SL)
        3    2.2664    0.0309    0.0338    0.9890 ^ _079156_/Y (AND3x1_ASAP7_75t_SL)
        4    3.8892    0.0384    0.0195    1.0086 v _094178_/Y (OAI21x1_ASAP7_75t_SL)
        7    7.0025    0.0332    0.0373    1.0459 v rebuffer36873/Y (BUFx2_ASAP7_75t_SL)
        1    0.6648    0.0147    0.0354    1.0812 v _094598_/Y (OA22x2_ASAP7_75t_L)
        2    1.6257    0.0217    0.0311    1.1123 v _094607_/Y (AO21x1_ASAP7_75t_L)
        1    0.6484    0.0208    0.0477    1.1601 v _094623_/Y (OA332x1_ASAP7_75t_L)
        1    0.7037    0.0143    0.0104    1.1704 ^ _094624_/Y (INVx1_ASAP7_75t_SL)
        0.0143    0.0001    1.1705 ^ u_prefix.ck_bl[76]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)

- Dominant part: the data path, 820 ps through a 24-cell carry chain of the checkpoint logic (the
  challenge's modular product, ck_xr to ck_bl). The clock costs 24 ps more: the launch register sits
  behind the prefix unit's group 2 clock gate and the capture register behind its group 0 gate, and
  the group 2 branch arrives 51.8 ps later, of which the common path gives back 27.7 ps. The launch
  register is an x1 RVT scan flop that drives four loads with 110 ps from clock to output.
- Next: balance the prefix unit's gated branches against each other (the tree builder balances gated
  branches only coarsely), for example with a delay on the group 0 branch's root, and let setup repair
  size the launching flop. A register stage inside the modular product would cost a clock of the
  21-cycle challenge budget (18 used at NUM_MUL 3).

Hold at FF
~~~~~~~~~~

::

    start   u_suffix_builder.result_count[1]$_DFFE_PP_
    end     u_cycle_store.index_held[3][127]$_DFF_P_
    group   clk (min), slack 2.2 ps
    launch clock latency 199.4, data path 42.0 (end wire 0.2), capture clock latency 238.1 after the edge at 0.0, skew +38.7, uncertainty 5.0, common path -10.5, library 6.7 (ps)
        0.0170    0.0016    0.1994 ^ u_suffix_builder.result_count[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        3    2.3981    0.0229    0.0418    0.2413 v u_suffix_builder.result_count[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
        0.0229    0.0002    0.2415 v u_cycle_store.index_held[3][127]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)

- Dominant part: the clock. The path is a scan hop from a suffix builder register to a
  cycle store register, QN straight to SI in 42 ps, and the capture register's branch is 38.7 ps later than
  the launch register's; the common path gives back 10.5 ps.
- Next: order the scan chains so that a hop between units joins registers on the same clock branch, or
  stitch by clock leaf as well as by place; B0's ECO gives such hops a delay cell.

Hold at SS
~~~~~~~~~~

::

    start   u_prefix.limb_select[0][4]$_DFF_P_
    end     u_round_acc.g_queue[0].value[47]$_DFF_P_
    group   clk (min), slack 7.7 ps
    launch clock latency 294.8, data path 52.9 (end wire 0.3), capture clock latency 350.1 after the edge at 0.0, skew +55.3, uncertainty 5.0, common path -21.3, library 6.4 (ps)
        0.0333    0.0029    0.2948 ^ u_prefix.limb_select[0][4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
        2    2.2931    0.0341    0.0526    0.3475 v u_prefix.limb_select[0][4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
        0.0341    0.0003    0.3478 v u_round_acc.g_queue[0].value[47]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)

- Dominant part: the clock again, on a scan hop from the prefix unit to the round accumulator: the
  capture branch is 55.3 ps later than the launch branch, and the data path is 52.9 ps.
- Next: as at FF, scan order by clock branch.

B0 on that A0
-------------

From B0's sign-off run in the same ``make signoff`` (SIGNOFF PASS, 29 checks), with B0's 10 ps hold
uncertainty.

Setup at SS
~~~~~~~~~~~

::

    start   rec_valid
    end     u_ingest.count[3]$_DFFE_PP_
    group   clk (max), slack 20.6 ps
    the start is a port: its external delay of 470.0 ps counts from the launch clock's latency at the SDC's reference register
    launch clock latency 343.5, data path 348.7 (end wire 0.1), capture clock latency 292.9 after the edge at 937.0, skew -50.6, uncertainty -30.0, common path 0.0, library -17.2 (ps)
        0.0349    0.0007    0.3435 ^ u_suffix_store.wdata[309]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        0.4700    0.8135 ^ input external delay
        1    0.3933    0.0126    0.0009    0.8144 ^ rec_valid (in)
        1    3.1314    0.0753    0.0552    0.8696 ^ input34749/Y (HB1xp67_ASAP7_75t_R)
        4   12.7637    0.0429    0.0364    0.9059 ^ _065828_/Y (AND2x4_ASAP7_75t_SL)
        3   11.7067    0.0283    0.0354    0.9413 ^ rebuffer36498/Y (BUFx6f_ASAP7_75t_SL)
        1    0.5819    0.0186    0.0446    0.9860 ^ _074120_/Y (AND5x1_ASAP7_75t_SL)
        1    0.6391    0.0190    0.0364    1.0224 ^ _074121_/Y (AND5x1_ASAP7_75t_SL)
        1    1.2908    0.0231    0.0312    1.0536 ^ _074309_/Y (AND4x1_ASAP7_75t_SL)
        3    7.5467    0.0350    0.0191    1.0727 v rebuffer35777/Y (INVx2_ASAP7_75t_SL)
        11    8.3474    0.0405    0.0402    1.1129 v _081527_/Y (AND2x2_ASAP7_75t_SL)
        1    0.6800    0.0123    0.0233    1.1362 v _081531_/Y (AND4x1_ASAP7_75t_SL)
        1    0.7075    0.0133    0.0259    1.1621 v _081532_/Y (AO21x1_ASAP7_75t_L)
        0.0133    0.0001    1.1622 v u_ingest.count[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)

- Dominant part: the port budget. ``rec_valid`` arrives 470 ps after the SDC's reference register's
  clock (half the period, as the interface gives it), the capture register's clock is 50.6 ps earlier
  than that reference, and the ingest counter's enable takes 349 ps through eight cells. The ECO's
  hold repair made the port buffer a delay cell (55 ps where A0's BUFx3 took less), which is why B0's
  worst setup path differs from A0's.
- Next: put the hold delay for ``rec_valid``'s short path on the branch that needs it rather than on
  the port buffer that feeds the counter's enable, and flatten the enable's AND tree; the budget
  itself is the interface's.

Hold at FF
~~~~~~~~~~

::

    start   u_suffix_builder.g_slot[2].u[113]$_DFF_P_
    end     u_cycle_store.index_addr[3][1]$_DFF_P_
    group   clk (min), slack 1.8 ps
    launch clock latency 200.2, data path 39.1 (end wire 0.3), capture clock latency 232.9 after the edge at 0.0, skew +32.7, uncertainty 10.0, common path -10.5, library 5.3 (ps)
        0.0121    0.0007    0.2002 ^ u_suffix_builder.g_slot[2].u[113]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        2    1.9416    0.0207    0.0388    0.2391 v u_suffix_builder.g_slot[2].u[113]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        0.0208    0.0003    0.2394 v u_cycle_store.index_addr[3][1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)

- Dominant part: the clock. Another scan hop from the suffix builder into the cycle store, QN straight
  to SI in 39 ps, with the capture branch 32.7 ps later; the ECO brought it to its 4 ps margin on its
  own extraction, and sign-off reads +1.8 ps.
- Next: scan order by clock branch, as for A0; in the ECO, a margin that also covers these channel
  ends (hold correlation run record).

Hold at SS
~~~~~~~~~~

::

    start   u_round_acc.phase[3]$_DFFE_PP_
    end     u_prefix.ck_xr[21]$_DFF_P_
    group   clk (min), slack 7.1 ps
    launch clock latency 292.9, data path 66.4 (end wire 0.7), capture clock latency 351.4 after the edge at 0.0, skew +58.5, uncertainty 10.0, common path -21.3, library 12.2 (ps)
        0.0278    0.0011    0.2929 ^ u_round_acc.phase[3]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
        1    0.9059    0.0226    0.0440    0.3369 v u_round_acc.phase[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)
        2    2.1901    0.0177    0.0111    0.3481 ^ rebuffer24884/Y (INVx2_ASAP7_75t_SL)
        4    7.1977    0.0191    0.0106    0.3587 v _065186_/Y (INVx4_ASAP7_75t_SL)
        0.0192    0.0007    0.3594 v u_prefix.ck_xr[21]$_DFF_P_/SI (SDFHx2_ASAP7_75t_R)

- Dominant part: the clock, on a scan hop from the round accumulator into the prefix unit: the capture
  branch (behind a prefix clock gate) is 58.5 ps later than the launch branch.
- Next: balance the prefix unit's gated branches against the free tree, which would help A0's worst
  setup path too.
