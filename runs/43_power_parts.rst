Run 43: power of release 1.4, the 133 MHz grade and the derivative, part by part
================================================================================

In the working tree between commits f0b2111 and 4be3bae, on the layouts of release 1.4 and ``pda133`` rebuilt equal
to their recorded sums (run 44) and on the derivative's layout of run 42 after its ECO placed the
decoupling cells again: for each, ``signoff run signoff/NAME.toml --only parasitics`` (the sign-off
extraction that ``make fill-rc`` repeats with the fill), ``make power-table`` (the power check at
slow_1p08V_125C and typ_1p20V_25C with the fill, with per-instance figures) and ``make
power-parts`` (the table of every part), then ``make power-compare``.

The power checks gave, at slow_1p08V_125C with the fill:

==========  ===========  ===========  ========  =========  =========  ================
Level       Full (mW)    Half (mW)    Idle      Half/full  Idle/full  0.2F - (2H - F)
==========  ===========  ===========  ========  =========  =========  ================
pda         8.530        5.046        0.514     59.1%      6.0%       0.144 mW
pda133      9.459        5.636        0.619     59.6%      6.5%       0.079 mW
pdac        8.900        5.266        0.536     59.2%      6.0%       0.148 mW
==========  ===========  ===========  ========  =========  =========  ================

The first two equal runs 30 and 35. Grouped by part (mW; F, H and 2H - F of each level, then the
change of ``pda133`` and ``pdac`` against release 1.4, unscaled)::

    group                                              pda F/H/2H-F            pda133 F/H/2H-F              pdac F/H/2H-F          d pda133 F/H/2H-F            d pdac F/H/2H-F
    clock trunk                             0.158    0.158    0.158    0.193    0.193    0.193    0.163    0.163    0.163   +0.035   +0.035   +0.035   +0.005   +0.005   +0.005
    root gates and their trees              0.168    0.168    0.168    0.194    0.194    0.194    0.164    0.164    0.164   +0.026   +0.026   +0.026   -0.004   -0.004   -0.004
    leaf gates and their trees, lanes       2.355    1.266    0.177    2.605    1.401    0.197    2.450    1.311    0.172   +0.250   +0.135   +0.020   +0.095   +0.045   -0.005
    leaf gates and their trees, other       0.148    0.094    0.040    0.183    0.114    0.045    0.157    0.097    0.037   +0.035   +0.020   +0.005   +0.009   +0.003   -0.003
    flops, lanes                            3.668    1.991    0.314    4.175    2.269    0.363    3.749    2.047    0.345   +0.507   +0.278   +0.049   +0.081   +0.056   +0.031
    flops, other                            0.487    0.382    0.277    0.532    0.413    0.294    0.469    0.363    0.257   +0.045   +0.031   +0.017   -0.018   -0.019   -0.020
    hold cells, lanes                       0.464    0.253    0.042    0.272    0.152    0.032    0.599    0.326    0.053   -0.192   -0.101   -0.010   +0.135   +0.073   +0.011
    hold cells, other                       0.075    0.061    0.047    0.099    0.107    0.115    0.117    0.106    0.095   +0.024   +0.046   +0.068   +0.042   +0.045   +0.048
    repair buffers, lanes                   0.282    0.200    0.118    0.383    0.247    0.111    0.312    0.224    0.136   +0.101   +0.047   -0.007   +0.030   +0.024   +0.018
    repair buffers, other                   0.002    0.002    0.002    0.002    0.002    0.002    0.004    0.005    0.006   +0.000   +0.000   +0.000   +0.002   +0.003   +0.004
    logic, lanes                            0.673    0.391    0.109    0.775    0.460    0.145    0.678    0.394    0.110   +0.102   +0.069   +0.036   +0.005   +0.003   +0.001
    logic, other                            0.011    0.022    0.033    0.009    0.024    0.039    0.010    0.015    0.020   -0.002   +0.002   +0.006   -0.001   -0.007   -0.013
    port buffers                            0.012    0.033    0.054    0.013    0.035    0.057    0.012    0.035    0.058   +0.001   +0.002   +0.003   +0.000   +0.002   +0.004
    fill and ties                           0.023    0.023    0.023    0.023    0.023    0.023    0.013    0.013    0.013   +0.000   +0.000   +0.000   -0.010   -0.010   -0.010
    standard cells                          8.530    5.046    1.562    9.459    5.636    1.813    8.900    5.266    1.632   +0.929   +0.590   +0.251   +0.370   +0.220   +0.070
    pda: H/F = 59.16%, margin 0.2 F - (2H - F) = 0.144 mW
    pda133: H/F = 59.58%, margin 0.2 F - (2H - F) = 0.079 mW
    pdac: H/F = 59.17%, margin 0.2 F - (2H - F) = 0.148 mW

Hold cells by unit, from the tables (cells, then F, H and 2H - F in mW):

=========  ==========================  ==========================  ==========================
Unit       pda                         pda133                      pdac
=========  ==========================  ==========================  ==========================
lanes      1,003: 0.464 0.253 0.041    523: 0.272 0.152 0.031      1,559: 0.599 0.326 0.052
capture    none                        53: 0.020 0.043 0.066       80: 0.015 0.034 0.053
window     186: 0.022 0.015 0.009      154: 0.030 0.025 0.020      747: 0.062 0.037 0.012
labeler    112: 0.040 0.033 0.026      105: 0.033 0.025 0.018      999: 0.020 0.018 0.016
result     19: 0.001 0.007 0.014       32: 0.003 0.008 0.012       670: 0.008 0.009 0.011
=========  ==========================  ==========================  ==========================

What moved ``pda133``'s share is read in the plan (section "The compact derivative", Power): its
lanes' hold cells, fewer with the SRAM clocks built early, took 0.255 mW off F against release 1.4
scaled to 7.50 ns, and 53 hold cells on the pixel inputs, which draw twice as much at half rate as
at full rate, added 0.066 mW to 2H - F. The derivative's ECO repair to its hold target added hold
cells in every unit, most of whose power follows the data (F +0.370 mW, 2H - F +0.070 mW against
release 1.4), and its capture has 80 hold cells (+0.053 mW of 2H - F); its share is 59.2%, 0.148
mW under the limit. The tables' "fill and ties" part is the leakage of the decoupling cells and
ties: 0.023 mW in release 1.4 and ``pda133`` with 118,243 and 118,822 decoupling cells, 0.013 mW in
the derivative with 68,116.
