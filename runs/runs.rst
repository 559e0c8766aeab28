Runs
====

Each row is one run that decided something. Timing is at SS unless noted; hold is the
worst hold slack of the run's corners. Rows post_014253d and post_rounds give the stage's
own view before its hold repair and routing (setup after its third pass, hold in its hold
view). A dash means that the stage did not produce the figure. runs/signoff.csv is generated: ``signoff run signoff/chol.toml --record`` writes it,
and it holds the figures of the last recorded sign-off runs, signoff_5f366a0 for
revision A and signoff_eco_899f649 for revision B.

=========================  ========  ============  ========  =========  =========  ========  =====  ===========  ==========================
Run                        Commit    Stage         WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC    Cell area    Record
=========================  ========  ============  ========  =========  =========  ========  =====  ===========  ==========================
func_check                 d53056e   RTL bench     --        --         --         --        --     --           rtl_bench_mutants.rst
synth_25b23b6              25b23b6   synthesis     --        --         --         --        --     15,394 um2   trial_synthesis.rst
place_25b23b6              3847565   global place  -321.4    -13,669    -14.2      --        --     17,101 um2   placement.rst
place_25b23b6              3847565   placement     +1.1      0          +7.5       --        --     17,933 um2   placement.rst
congestion_25b23b6         3847565   global route  --        --         --         6,951     --     17,933 um2   placement.rst
ci_3847565                 3847565   CI            --        --         --         --        --     --           rtl_bench_mutants.rst
place_pins_over_banks      38e50b1   placement     +1.1      0          +8.0       7         --     17,866 um2   placement.rst
route_38e50b1              38e50b1   clock tree    -1.4      -1         -15.4      --        --     20,817 um2   route_38e50b1.rst
route_38e50b1              38e50b1   global route  -58.5     -1,001     +7.8       0         --     21,195 um2   route_38e50b1.rst
route_38e50b1              38e50b1   detail route  --        --         --         --        43657  21,195 um2   route_38e50b1.rst
place_e25f61f              e25f61f   placement     +1.1      0          +6.9       --        --     17,867 um2   route_38e50b1.rst
place_288f29d              288f29d   placement     +2.1      0          +7.0       --        --     17,868 um2   route_38e50b1.rst
cts_dd9121d                dd9121d   clock tree    -36.5     -897       -15.9      --        --     20,845 um2   route_38e50b1.rst
route_dd9121d              dd9121d   global route  -218.1    -45,242    -44.6      10        --     20,845 um2   route_38e50b1.rst
eco_trial_288f29d          288f29d   ECO trial     -148.2    --         +11.1      --        --     --           eco_trial.rst
eco_trial_ddfba0c          ddfba0c   ECO trial     -9.5      -57        +22.6      --        --     --           eco_trial.rst
route_pad_d4637bf          d4637bf   GR no repair  -178.1    -19,251    -19.6      1         --     20,188 um2   route_d4637bf.rst
route_d4637bf              d4637bf   clock tree    +0.2      0          -2.3       --        --     20,156 um2   route_d4637bf.rst
route_d4637bf              d4637bf   global route  -7.6      -23        +6.8       0         --     20,220 um2   route_d4637bf.rst
cts_hb_bufx4               0077519   GR no repair  -165.9    -18,497    --         0         --     --           route_d4637bf.rst
cts_hb                     0077519   global route  -25.7     -1,706     +5.6       0         --     19,985 um2   route_d4637bf.rst
cts_no_skew                0077519   clock tree    +1.1      0          +1.4       --        --     19,693 um2   route_d4637bf.rst
cts_no_skew_hb             0077519   GR no repair  -209.6    -16,080    -14.0      1         --     19,268 um2   route_d4637bf.rst
full_a50b073               a50b073   detail route  -7.6      -23        +5.4       --        45286  20,220 um2   full_a50b073.rst
full_a50b073               a50b073   final         -100.5    -6,595     -11.0      --        45750  20,220 um2   full_a50b073.rst
full_cf5392d               cf5392d   clock tree    -4.3      -4         -1.9       --        --     19,630 um2   full_cf5392d.rst
full_cf5392d               cf5392d   global route  -33.2     -168       +4.5       0         --     19,691 um2   full_cf5392d.rst
full_cf5392d               cf5392d   detail route  -33.2     -168       +2.6       --        27770  19,691 um2   full_cf5392d.rst
full_cf5392d               cf5392d   final         -91.0     -5,385     -14.9      --        28222  19,691 um2   full_cf5392d.rst
cts_small_tree             cf5392d   clock tree    -3.0      -6         -0.7       --        --     19,210 um2   full_a50b073.rst
cts_small_tree             cf5392d   global route  -46.7     -90        -5.4       10        --     19,270 um2   full_a50b073.rst
views_cf5392d              c8456a3   views         -91.0     --         -14.9      --        --     19,691 um2   views_cf5392d.rst
synth_5114408              5114408   synthesis     --        --         --         --        --     12,001 um2   trial_synthesis.rst
signoff_rtl                5114408   RTL checks    --        --         --         --        --     --           rtl_bench_mutants.rst
full_e888711 (0.60)        bb931aa   placement     +3.0      0          -14.8      --        --     13,576 um2   full_e888711.rst
full_e888711 (0.60)        bb931aa   clock tree    -9.7      -47        -9.6       --        --     14,566 um2   full_e888711.rst
full_e888711               0095089   placement     +1.5      0          -15.2      --        --     13,635 um2   full_e888711.rst
full_e888711               0095089   clock tree    -5.6      -15        -2.5       --        --     14,566 um2   full_e888711.rst
full_e888711               e888711   GR no repair  -442.7    -105,658   -90.4      4         --     14,566 um2   full_e888711.rst
full_e888711               e888711   global route  -123.4    -1,893     -20.4      --        --     14,791 um2   full_e888711.rst
ci_8891fe1                 8891fe1   CI            --        --         --         --        --     --           full_e888711.rst
eco_trial_cts              8929114   ECO trial     +47.6     --         +22.6      --        --     --           eco_trial.rst
eco_trial_e888711          8929114   ECO trial     -0.1      --         +25.0      --        --     --           eco_trial.rst
full_e888711               e888711   detail route  --        --         --         --        2377   14,791 um2   full_e888711.rst
ci_0a2ea89                 0a2ea89   CI            --        --         --         --        --     --           full_e888711.rst
full_e888711               e888711   final         -104.9    -973       -9.1       --        13829  14,791 um2   full_e888711.rst
partial_e888711            e888711   sign-off      -104.9    -973       -9.1       --        --     14,791 um2   full_e888711.rst
ci_68d2037                 68d2037   CI            --        --         --         --        --     --           full_e888711.rst
full_0ffd6c0               0ffd6c0   placement     +2.7      0          -15.0      --        --     13,641 um2   full_0ffd6c0.rst
full_0ffd6c0               0ffd6c0   clock tree    -0.0      0          +5.8       --        --     14,766 um2   full_0ffd6c0.rst
full_0ffd6c0               0ffd6c0   GR no repair  -221.7    -49,208    -44.4      0         --     14,766 um2   full_0ffd6c0.rst
full_0ffd6c0               0ffd6c0   global route  -206.6    -21,242    -35.1      0         --     14,922 um2   full_0ffd6c0.rst
full_0ffd6c0               0ffd6c0   final         -219.6    -16,121    -23.4      --        1      14,922 um2   full_0ffd6c0.rst
signoff_0ffd6c0            0ffd6c0   sign-off      -219.6    -16,121    -23.4      --        0      14,922 um2   full_0ffd6c0.rst
ret1h_rtl                  202e88b   RTL checks    --        --         --         --        --     --           return_select.rst
full_559c09a               559c09a   clock tree    +0.1      0          +7.6       --        --     14,517 um2   return_select.rst
full_559c09a               559c09a   GR probe      --        --         --         1,140     --     14,517 um2   return_select.rst
full_d883844               d883844   GR probe      --        --         --         900       --     13,565 um2   return_select.rst
full_97fd0b3               97fd0b3   clock tree    -0.2      -0         +7.1       --        --     14,681 um2   return_select.rst
full_2db17d8               2db17d8   clock tree    -0.2      -0         +7.1       --        --     14,626 um2   full_2db17d8.rst
full_2db17d8               2db17d8   GR no repair  -236.2    -35,577    -20.5      0         --     14,626 um2   full_2db17d8.rst
full_2db17d8               2db17d8   global route  -137.1    -4,767     -27.0      --        --     14,775 um2   full_2db17d8.rst
ci_492e4ad                 492e4ad   CI            --        --         --         --        --     --           full_2db17d8.rst
full_2db17d8               2db17d8   detail route  -137.1    -4,719     -27.9      --        0      14,775 um2   full_2db17d8.rst
ci_fb90c17                 fb90c17   CI            --        --         --         --        --     --           full_2db17d8.rst
full_2db17d8               2db17d8   final         -121.6    -2,137     -23.2      --        0      14,775 um2   full_2db17d8.rst
signoff_2db17d8            10227f2   sign-off      -121.6    -2,137     -11.6      --        0      14,775 um2   full_2db17d8.rst
ci_9fc352d                 9fc352d   CI            --        --         --         --        --     --           full_2db17d8.rst
rtlq_control               5114408   rtl check     --        --         --         --        --     --           rtl_names.rst
rtlq_fix                   a558dbf   rtl check     --        --         --         --        --     --           rtl_names.rst
rtlq_equiv                 a558dbf   equiv check   --        --         --         --        --     --           rtl_names.rst
post_b053faa               b053faa   post-route    -174.7    -6,084     -22.1      --        0      14,809 um2   post_route_2db17d8.rst
post_bfe8aed               bfe8aed   post-route    -71.0     -285       +3.6       --        0      14,809 um2   post_route_2db17d8.rst
signoff_bfe8aed            88320e4   sign-off      -71.0     -285       +3.6       --        48188  14,809 um2   post_route_2db17d8.rst
rtlfix_a558dbf             a558dbf   GR no repair  -353.4    -94,836    -64.3      66        --     14,649 um2   rtl_names.rst
rtlfix_a558dbf             a558dbf   global route  -342.2    -22,350    -59.5      --        --     15,057 um2   rtl_names.rst
ci_4ef9d13                 4ef9d13   CI            --        --         --         --        --     --           post_route_2db17d8.rst
eco_a1c42ac                a1c42ac   ECO route     -122.3    -2,163     -22.5      --        0      --           eco_trial.rst
signoff_eco_a1c42ac        a1c42ac   ECO sign-off  -122.3    -2,163     -11.8      --        --     --           eco_trial.rst
ci_eb0a4a7                 eb0a4a7   CI            --        --         --         --        --     --           post_route_2db17d8.rst
full_c45588c               c45588c   global place  -921.2    -217,775   -13.2      --        --     13,034 um2   rtl_names.rst
rtl_renamed                ca43a0a   rtl check     --        --         --         --        --     --           rtl_names.rst
equiv_renamed              ca43a0a   equiv check   --        --         --         --        --     --           rtl_names.rst
post_0774d02               0774d02   post-route    -72.0     -290       +3.6       --        0      14,809 um2   post_route_2db17d8.rst
signoff_ca43a0a            ca43a0a   sign-off      -72.0     -290       +3.6       --        0      14,809 um2   post_route_2db17d8.rst
irfix_out_0 to 6           0774d02   ir check      --        --         --         --        --     --           ir_band.rst
signoff_ff2c954            ff2c954   sign-off      -72.0     -290       +3.6       --        0      14,809 um2   post_route_2db17d8.rst
eco_6af0e63                6af0e63   ECO route     -73.0     -312       +3.6       --        0      --           eco_trial.rst
signoff_eco_534b8a2        534b8a2   ECO sign-off  -73.0     -312       +3.6       --        0      14,831 um2   eco_trial.rst
opsel_c83ed1e              c83ed1e   GR no repair  -279.8    -138,630   -69.7      6         --     14,653 um2   post_route_2db17d8.rst
ci_d39ad42                 d39ad42   CI            --        --         --         --        --     --           post_route_2db17d8.rst
post_9b63453               9b63453   post-route    -18.5     -102       -21.0      --        0      14,825 um2   post_route_clock_adjust.rst
post_9799853               9799853   post-route    -14.8     -18        -30.2      --        0      14,826 um2   post_route_clock_adjust.rst
fix_d0e8636                d0e8636   2nd repair    +20.5     0          +2.1       --        0      14,865 um2   post_route_clock_adjust.rst
signoff_1a00feb            1a00feb   sign-off      +20.5     0          +2.1       --        0      14,865 um2   post_route_clock_adjust.rst
eco_1a00feb                1a00feb   ECO route     +9.0      0          +1.9       --        0      --           eco_trial.rst
signoff_eco_4ed63d7        4ed63d7   ECO sign-off  +9.0      0          +1.9       --        0      14,887 um2   eco_trial.rst
signoff_4ed63d7            4ed63d7   sign-off      +20.5     0          +2.1       --        0      14,865 um2   post_route_clock_adjust.rst
ci_1ad2dc9                 1ad2dc9   CI            --        --         --         --        --     --           post_route_clock_adjust.rst
post_e788a0e               e788a0e   clock adjust  -121.6    -2,137     -32.2      --        --     14,779 um2   post_route_clock_adjust.rst
post_cf27e07               cf27e07   post-route    +19.4     0          -0.7       --        0      14,826 um2   post_route_clock_adjust.rst
fix_df0ad60                df0ad60   2nd repair    +31.2     0          +4.2       --        0      14,828 um2   post_route_clock_adjust.rst
signoff_c90ff85            c90ff85   sign-off      +31.1     0          +4.5       --        0      14,828 um2   post_route_clock_adjust.rst
eco_df0ad60                df0ad60   ECO route     +31.0     0          +4.2       --        0      --           eco_trial.rst
signoff_eco_ca3e350        ca3e350   ECO sign-off  +31.0     0          +5.0       --        0      14,851 um2   eco_trial.rst
release_f82418b            f82418b   release       +31.1     0          +4.5       --        0      14,828 um2   post_route_clock_adjust.rst
release_eco_0fe9078        0fe9078   ECO release   +31.0     0          +5.0       --        0      14,851 um2   eco_trial.rst
ci_0fe9078                 0fe9078   CI            --        --         --         --        --     --           post_route_clock_adjust.rst
make_signoff_06a4ca9       06a4ca9   make signoff  +31.1     0          +4.5       --        0      14,828 um2   post_route_clock_adjust.rst
ci_c5d1554                 c5d1554   CI            --        --         --         --        --     --           post_route_clock_adjust.rst
ci_54726ce                 54726ce   CI            --        --         --         --        --     --           release_1_0.rst
clean_256e463              256e463   global route  -167.7    -10,357    -75.9      0         --     14,769 um2   release_1_0.rst
clean_256e463              256e463   post-route    -14.6     -30        -28.5      --        9018   14,865 um2   release_1_0.rst
clean_256e463              256e463   2nd repair    +21.0     0          +4.2       --        0      14,871 um2   release_1_0.rst
ci_30f7584                 30f7584   CI            --        --         --         --        --     --           release_1_0.rst
iter_f059027               f059027   global route  -166.6    -14,838    -55.5      0         --     14,804 um2   release_1_0.rst
iter_f059027               f059027   detail route  -166.1    -14,764    -59.4      --        0      14,804 um2   release_1_0.rst
iter_f059027               f059027   post-route    -14.2     -26        -1.1       --        0      14,891 um2   release_1_0.rst
ci_9e4de49                 9e4de49   CI            --        --         --         --        --     --           release_1_0.rst
iter_9e4de49               9e4de49   clock tree    -0.4      0          +7.6       --        --     14,546 um2   release_1_0.rst
iter_9e4de49               9e4de49   global route  -113.1    -3,877     -29.5      4         --     14,712 um2   release_1_0.rst
iter_9e4de49               9e4de49   detail route  -91.1     -1,732     -25.9      --        0      14,712 um2   release_1_0.rst
iter_9e4de49               9e4de49   post-route    +17.6     0          -4.7       --        0      14,819 um2   release_1_0.rst
iter_9e4de49               9e4de49   2nd repair    +31.6     0          +2.1       --        0      14,823 um2   release_1_0.rst
ci_3993f83                 3993f83   CI            --        --         --         --        --     --           release_1_0.rst
post_014253d               014253d   post-route    +8.2      0          -36.7      --        --     14,757 um2   release_1_0.rst
post_rounds                063e491   post-route    +8.2      0          -36.7      --        --     14,757 um2   release_1_0.rst
rtl_fix1                   2c3579d   RTL bench     --        --         --         --        --     --           fault_window.rst
refault_6163512            6163512   RTL bench     --        --         --         --        --     --           fault_window.rst
rtl_0112dd4                0112dd4   RTL bench     --        --         --         --        --     --           fault_window.rst
early_2c3579d              2c3579d   global place  --        --         --         --        --     --           clean_2c3579d.rst
ci_4be27d3                 4be27d3   CI            --        --         --         --        --     --           clean_2c3579d.rst
clean_2c3579d              2c3579d   placement     -0.6      -1         -14.9      --        --     13,661 um2   clean_2c3579d.rst
clean_2c3579d              2c3579d   clock tree    -0.4      -1         +8.7       --        --     14,656 um2   clean_2c3579d.rst
clean_2c3579d              2c3579d   GR no repair  -251.8    -26,668    -33.6      0         --     14,656 um2   clean_2c3579d.rst
clean_2c3579d              2c3579d   global route  -172.7    -8,661     -45.4      1         --     14,872 um2   clean_2c3579d.rst
clean_2c3579d              2c3579d   detail route  -172.8    -8,607     -45.4      --        0      14,872 um2   clean_2c3579d.rst
clean_2c3579d              da8b22d   post-route    +10.1     0          -10.2      --        0      14,975 um2   clean_2c3579d.rst
clean_2c3579d              da8b22d   2nd repair    +29.2     0          +3.7       --        0      14,983 um2   clean_2c3579d.rst
signoff_clean_2c3579d      da8b22d   sign-off      +29.2     0          +3.7       --        0      14,983 um2   clean_2c3579d.rst
signoff_eco_clean_2c3579d  da8b22d   sign-off B    +22.8     0          +4.4       --        0      15,006 um2   clean_2c3579d.rst
slew_1a23f2c               1a23f2c   slew repair   +10.9     0          +5.0       --        616    14,998 um2   clean_2c3579d.rst
slew_5f366a0               5f366a0   slew repair   +23.5     0          +2.9       --        0      14,998 um2   clean_2c3579d.rst
signoff_5f366a0            5f366a0   sign-off      +23.6     0          +2.9       --        0      14,998 um2   clean_2c3579d.rst
ci_dff03d2                 dff03d2   CI            --        --         --         --        --     --           clean_2c3579d.rst
ci_edca977                 edca977   CI            --        --         --         --        --     --           clean_8073170.rst
clean_8073170              8073170   global route  -172.7    -8,661     -45.4      0         --     14,872 um2   clean_8073170.rst
clean_8073170              8073170   detail route  -172.8    -8,607     -45.4      --        0      14,872 um2   clean_8073170.rst
clean_8073170              8073170   post-route    +10.1     0          -10.2      --        0      14,975 um2   clean_8073170.rst
clean_8073170              8073170   2nd repair    +29.2     0          +3.7       --        0      14,983 um2   clean_8073170.rst
clean_8073170              8073170   slew repair   +23.5     0          +2.9       --        0      14,998 um2   clean_8073170.rst
signoff_899f649            899f649   sign-off      +23.6     0          +2.9       --        0      14,998 um2   clean_8073170.rst
ci_d79f499                 d79f499   CI            --        --         --         --        --     --           clean_8073170.rst
signoff_eco_899f649        899f649   sign-off B    +22.6     0          +2.9       --        0      15,020 um2   clean_8073170.rst
mutants_fc293b7            fc293b7   RTL mutants   --        --         --         --        --     --           rtl_bench_mutants.rst
ci_fc293b7                 fc293b7   CI            --        --         --         --        --     --           rtl_bench_mutants.rst
=========================  ========  ============  ========  =========  =========  ========  =====  ===========  ==========================
