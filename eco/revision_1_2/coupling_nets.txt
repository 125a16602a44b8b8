# 34 output paths, 100 nets, 573 ECO wires in rel14/eco/id_register/nts/6_final.def
# victim                   port              total fF ECO wire                 coupling fF
# _000321_                 apb_prdata[0]        5.746 eco_net_44                     0.212
# _000322_                 apb_prdata[1]        5.655 eco_net_44                     0.331
# _000322_                 apb_prdata[1]        5.655 eco_net_111                    0.158
# _000322_                 apb_prdata[1]        5.655 eco_net_80                     0.070
# _000322_                 apb_prdata[1]        5.655 eco_net_58                     0.022
# _000323_                 apb_prdata[2]        4.497 eco_net_26                     0.168
# _000323_                 apb_prdata[2]        4.497 eco_net_50                     0.150
# _000323_                 apb_prdata[2]        4.497 eco_net_102                    0.135
# _000323_                 apb_prdata[2]        4.497 eco_net_32                     0.112
# _000323_                 apb_prdata[2]        4.497 _000542_                       0.082
# _000323_                 apb_prdata[2]        4.497 eco_net_24                     0.054
# _000323_                 apb_prdata[2]        4.497 eco_net_82                     0.040
# _000323_                 apb_prdata[2]        4.497 eco_net_41                     0.037
# _000323_                 apb_prdata[2]        4.497 _000556_                       0.036
# _000323_                 apb_prdata[2]        4.497 eco_net_85                     0.026
# _000324_                 apb_prdata[3]        5.014 eco_net_101                    0.777
# _000324_                 apb_prdata[3]        5.014 eco_net_221                    0.373
# _000324_                 apb_prdata[3]        5.014 eco_net_48                     0.138
# _000324_                 apb_prdata[3]        5.014 eco_net_26                     0.060
# _000324_                 apb_prdata[3]        5.014 eco_net_110                    0.028
# _000325_                 apb_prdata[4]        5.648 _000543_                       0.431
# _000325_                 apb_prdata[4]        5.648 eco_net_80                     0.107
# _000325_                 apb_prdata[4]        5.648 eco_net_26                     0.087
# _000325_                 apb_prdata[4]        5.648 eco_net_74                     0.057
# _000326_                 apb_prdata[5]        4.700 eco_net_103                    0.708
# _000326_                 apb_prdata[5]        4.700 _029455_                       0.446
# _000326_                 apb_prdata[5]        4.700 eco_net_220                    0.256
# _000326_                 apb_prdata[5]        4.700 _000556_                       0.180
# _000326_                 apb_prdata[5]        4.700 eco_net_26                     0.139
# _000326_                 apb_prdata[5]        4.700 eco_net_24                     0.088
# _000326_                 apb_prdata[5]        4.700 eco_net_179                    0.037
# _000326_                 apb_prdata[5]        4.700 eco_net_181                    0.023
# _000327_                 apb_prdata[6]        4.853 _000552_                       0.910
# _000327_                 apb_prdata[6]        4.853 _000544_                       0.500
# _000327_                 apb_prdata[6]        4.853 _000553_                       0.361
# _000327_                 apb_prdata[6]        4.853 _000543_                       0.313
# _000327_                 apb_prdata[6]        4.853 eco_net_39                     0.160
# _000327_                 apb_prdata[6]        4.853 _000551_                       0.058
# _000327_                 apb_prdata[6]        4.853 eco_net_15                     0.054
# _000327_                 apb_prdata[6]        4.853 eco_net_16                     0.050
# _000327_                 apb_prdata[6]        4.853 eco_net_5                      0.044
# _000327_                 apb_prdata[6]        4.853 _000546_                       0.044
# _000327_                 apb_prdata[6]        4.853 eco_net_17                     0.034
# _000327_                 apb_prdata[6]        4.853 eco_net_49                     0.028
# _000327_                 apb_prdata[6]        4.853 _000542_                       0.025
# _000327_                 apb_prdata[6]        4.853 eco_net_8                      0.024
# _000327_                 apb_prdata[6]        4.853 eco_net_75                     0.023
# _000327_                 apb_prdata[6]        4.853 _000554_                       0.022
# _000328_                 apb_prdata[7]        4.617 eco_net_113                    0.245
# _000328_                 apb_prdata[7]        4.617 eco_net_27                     0.234
# _000328_                 apb_prdata[7]        4.617 eco_net_73                     0.182
# _000328_                 apb_prdata[7]        4.617 eco_net_63                     0.174
# _000328_                 apb_prdata[7]        4.617 eco_net_59                     0.170
# _000328_                 apb_prdata[7]        4.617 eco_net_24                     0.094
# _000328_                 apb_prdata[7]        4.617 eco_net_93                     0.092
# _000328_                 apb_prdata[7]        4.617 _000557_                       0.084
# _000328_                 apb_prdata[7]        4.617 eco_net_162                    0.059
# _000328_                 apb_prdata[7]        4.617 eco_net_44                     0.049
# _000328_                 apb_prdata[7]        4.617 eco_net_62                     0.048
# _000328_                 apb_prdata[7]        4.617 _000552_                       0.026
# _000328_                 apb_prdata[7]        4.617 eco_net_138                    0.022
# _000328_                 apb_prdata[7]        4.617 eco_net_20                     0.021
# _000329_                 apb_prdata[8]        4.838 eco_net_44                     0.645
# _000329_                 apb_prdata[8]        4.838 _000555_                       0.400
# _000329_                 apb_prdata[8]        4.838 eco_net_172                    0.358
# _000329_                 apb_prdata[8]        4.838 _000542_                       0.316
# _000329_                 apb_prdata[8]        4.838 eco_net_24                     0.289
# _000329_                 apb_prdata[8]        4.838 eco_net_173                    0.223
# _000329_                 apb_prdata[8]        4.838 eco_net_41                     0.086
# _000329_                 apb_prdata[8]        4.838 eco_net_111                    0.078
# _000329_                 apb_prdata[8]        4.838 eco_net_20                     0.057
# _000329_                 apb_prdata[8]        4.838 eco_net_115                    0.022
# _000329_                 apb_prdata[8]        4.838 _000557_                       0.021
# _000329_                 apb_prdata[8]        4.838 eco_net_113                    0.021
# _000329_                 apb_prdata[8]        4.838 _000553_                       0.020
# _000330_                 apb_prdata[9]        6.513 _000559_                       0.658
# _000330_                 apb_prdata[9]        6.513 _000561_                       0.164
# _000330_                 apb_prdata[9]        6.513 _000549_                       0.123
# _000330_                 apb_prdata[9]        6.513 _000565_                       0.067
# _000330_                 apb_prdata[9]        6.513 eco_net_116                    0.065
# _000330_                 apb_prdata[9]        6.513 _000560_                       0.048
# _000331_                 apb_prdata[10]       6.130 eco_net_83                     0.556
# _000331_                 apb_prdata[10]       6.130 _000545_                       0.460
# _000331_                 apb_prdata[10]       6.130 _000557_                       0.267
# _000331_                 apb_prdata[10]       6.130 eco_net_25                     0.208
# _000331_                 apb_prdata[10]       6.130 eco_net_8                      0.164
# _000331_                 apb_prdata[10]       6.130 eco_net_113                    0.144
# _000331_                 apb_prdata[10]       6.130 eco_net_47                     0.074
# _000331_                 apb_prdata[10]       6.130 _000555_                       0.070
# _000331_                 apb_prdata[10]       6.130 eco_net_45                     0.042
# _000331_                 apb_prdata[10]       6.130 _000553_                       0.023
# _000331_                 apb_prdata[10]       6.130 eco_net_196                    0.021
# _000332_                 apb_prdata[11]       6.022 _000545_                       0.383
# _000332_                 apb_prdata[11]       6.022 _000543_                       0.277
# _000332_                 apb_prdata[11]       6.022 eco_net_25                     0.242
# _000332_                 apb_prdata[11]       6.022 _066642_                       0.192
# _000332_                 apb_prdata[11]       6.022 eco_net_8                      0.183
# _000332_                 apb_prdata[11]       6.022 eco_net_111                    0.094
# _000332_                 apb_prdata[11]       6.022 _000557_                       0.087
# _000332_                 apb_prdata[11]       6.022 clknet_2_2__f__026165_         0.053
# _000332_                 apb_prdata[11]       6.022 _022348_                       0.029
# _000333_                 apb_prdata[12]       8.186 eco_net_194                    0.473
# _000333_                 apb_prdata[12]       8.186 _000545_                       0.143
# _000333_                 apb_prdata[12]       8.186 eco_net_171                    0.097
# _000333_                 apb_prdata[12]       8.186 eco_net_142                    0.056
# _000333_                 apb_prdata[12]       8.186 _000557_                       0.045
# _000333_                 apb_prdata[12]       8.186 eco_net_157                    0.043
# _000333_                 apb_prdata[12]       8.186 eco_net_193                    0.026
# _000333_                 apb_prdata[12]       8.186 eco_net_8                      0.026
# _000333_                 apb_prdata[12]       8.186 eco_net_120                    0.025
# _000333_                 apb_prdata[12]       8.186 eco_net_168                    0.024
# _000333_                 apb_prdata[12]       8.186 _000544_                       0.021
# _000334_                 apb_prdata[13]       5.347 eco_net_84                     0.555
# _000334_                 apb_prdata[13]       5.347 _000554_                       0.554
# _000334_                 apb_prdata[13]       5.347 _000552_                       0.366
# _000334_                 apb_prdata[13]       5.347 _000553_                       0.328
# _000334_                 apb_prdata[13]       5.347 _000543_                       0.238
# _000334_                 apb_prdata[13]       5.347 eco_net_5                      0.176
# _000334_                 apb_prdata[13]       5.347 eco_net_16                     0.050
# _000335_                 apb_prdata[14]       5.497 _029455_                       1.298
# _000335_                 apb_prdata[14]       5.497 _000543_                       0.432
# _000335_                 apb_prdata[14]       5.497 eco_net_26                     0.405
# _000335_                 apb_prdata[14]       5.497 eco_net_44                     0.232
# _000335_                 apb_prdata[14]       5.497 eco_net_80                     0.185
# _000335_                 apb_prdata[14]       5.497 eco_net_32                     0.054
# _000335_                 apb_prdata[14]       5.497 eco_net_182                    0.038
# _000335_                 apb_prdata[14]       5.497 eco_net_57                     0.033
# _000336_                 apb_prdata[15]       4.130 _000561_                       0.079
# _000336_                 apb_prdata[15]       4.130 _000549_                       0.040
# _000336_                 apb_prdata[15]       4.130 _000559_                       0.024
# _000337_                 apb_prdata[16]       4.470 _000572_                       0.493
# _000337_                 apb_prdata[16]       4.470 _000570_                       0.331
# _000337_                 apb_prdata[16]       4.470 _000549_                       0.165
# _000337_                 apb_prdata[16]       4.470 _000564_                       0.127
# _000337_                 apb_prdata[16]       4.470 _000565_                       0.083
# _000337_                 apb_prdata[16]       4.470 _000558_                       0.023
# _000337_                 apb_prdata[16]       4.470 _000551_                       0.021
# _000338_                 apb_prdata[17]       5.695 _000564_                       0.644
# _000338_                 apb_prdata[17]       5.695 _000570_                       0.403
# _000338_                 apb_prdata[17]       5.695 _000547_                       0.318
# _000338_                 apb_prdata[17]       5.695 eco_net_155                    0.267
# _000338_                 apb_prdata[17]       5.695 _000565_                       0.183
# _000338_                 apb_prdata[17]       5.695 _000562_                       0.182
# _000338_                 apb_prdata[17]       5.695 _000549_                       0.108
# _000338_                 apb_prdata[17]       5.695 _000569_                       0.048
# _000338_                 apb_prdata[17]       5.695 _000572_                       0.026
# _000338_                 apb_prdata[17]       5.695 eco_net_18                     0.022
# _000338_                 apb_prdata[17]       5.695 _000571_                       0.021
# _000339_                 apb_prdata[18]       5.228 _000561_                       0.265
# _000339_                 apb_prdata[18]       5.228 _000559_                       0.117
# _000340_                 apb_prdata[19]       4.770 eco_net_25                     0.533
# _000340_                 apb_prdata[19]       4.770 _000545_                       0.483
# _000340_                 apb_prdata[19]       4.770 _000555_                       0.183
# _000340_                 apb_prdata[19]       4.770 _000383_                       0.057
# _000340_                 apb_prdata[19]       4.770 _000546_                       0.042
# _000340_                 apb_prdata[19]       4.770 _000544_                       0.032
# _000340_                 apb_prdata[19]       4.770 eco_net_200                    0.023
# _000340_                 apb_prdata[19]       4.770 eco_net_111                    0.020
# _000341_                 apb_prdata[20]       4.764 _000572_                       0.186
# _000341_                 apb_prdata[20]       4.764 _000547_                       0.048
# _000341_                 apb_prdata[20]       4.764 eco_net_15                     0.038
# _000341_                 apb_prdata[20]       4.764 _000558_                       0.028
# _000342_                 apb_prdata[21]       5.120 _000566_                       0.326
# _000342_                 apb_prdata[21]       5.120 _000569_                       0.234
# _000342_                 apb_prdata[21]       5.120 _000563_                       0.216
# _000342_                 apb_prdata[21]       5.120 _000567_                       0.169
# _000342_                 apb_prdata[21]       5.120 _000570_                       0.166
# _000342_                 apb_prdata[21]       5.120 _000568_                       0.126
# _000342_                 apb_prdata[21]       5.120 eco_net_112                    0.099
# _000342_                 apb_prdata[21]       5.120 _000573_                       0.089
# _000342_                 apb_prdata[21]       5.120 _000571_                       0.041
# _000343_                 apb_prdata[22]       5.974 _023335_                       0.557
# _000343_                 apb_prdata[22]       5.974 _000546_                       0.512
# _000343_                 apb_prdata[22]       5.974 _000551_                       0.232
# _000343_                 apb_prdata[22]       5.974 eco_net_150                    0.168
# _000343_                 apb_prdata[22]       5.974 net11645                       0.021
# _000343_                 apb_prdata[22]       5.974 eco_net_19                     0.021
# _000344_                 apb_prdata[23]       5.568 _000550_                       0.324
# _000344_                 apb_prdata[23]       5.568 eco_net_140                    0.187
# _000344_                 apb_prdata[23]       5.568 eco_net_7                      0.092
# _000344_                 apb_prdata[23]       5.568 _023335_                       0.045
# _000344_                 apb_prdata[23]       5.568 eco_net_133                    0.041
# _000344_                 apb_prdata[23]       5.568 eco_net_198                    0.035
# _000345_                 apb_prdata[24]       3.842 _000568_                       0.692
# _000345_                 apb_prdata[24]       3.842 _000571_                       0.093
# _000345_                 apb_prdata[24]       3.842 _000563_                       0.049
# _000345_                 apb_prdata[24]       3.842 _000548_                       0.023
# _000346_                 apb_prdata[25]       4.976 _000571_                       0.075
# _000346_                 apb_prdata[25]       4.976 _000568_                       0.048
# _000347_                 apb_prdata[26]       5.586 _000560_                       0.419
# _000347_                 apb_prdata[26]       5.586 _000549_                       0.329
# _000347_                 apb_prdata[26]       5.586 _000572_                       0.277
# _000347_                 apb_prdata[26]       5.586 eco_net_171                    0.075
# _000347_                 apb_prdata[26]       5.586 _000561_                       0.040
# _000347_                 apb_prdata[26]       5.586 eco_net_113                    0.027
# _000347_                 apb_prdata[26]       5.586 _000547_                       0.023
# _000348_                 apb_prdata[27]       4.876 eco_net_200                    0.213
# _000348_                 apb_prdata[27]       4.876 _000559_                       0.162
# _000348_                 apb_prdata[27]       4.876 _000561_                       0.160
# _000348_                 apb_prdata[27]       4.876 _000544_                       0.074
# _000348_                 apb_prdata[27]       4.876 eco_net_143                    0.064
# _000348_                 apb_prdata[27]       4.876 _000569_                       0.034
# _000349_                 apb_prdata[28]       6.567 _000552_                       0.162
# _000349_                 apb_prdata[28]       6.567 eco_net_8                      0.109
# _000349_                 apb_prdata[28]       6.567 eco_net_27                     0.099
# _000349_                 apb_prdata[28]       6.567 eco_net_47                     0.093
# _000349_                 apb_prdata[28]       6.567 eco_net_45                     0.066
# _000349_                 apb_prdata[28]       6.567 eco_net_136                    0.049
# _000349_                 apb_prdata[28]       6.567 eco_net_111                    0.042
# _000349_                 apb_prdata[28]       6.567 eco_net_49                     0.030
# _000349_                 apb_prdata[28]       6.567 eco_net_115                    0.030
# _000349_                 apb_prdata[28]       6.567 _000546_                       0.030
# _000349_                 apb_prdata[28]       6.567 eco_net_140                    0.025
# _000349_                 apb_prdata[28]       6.567 _000550_                       0.020
# _000350_                 apb_prdata[29]       4.419 _000549_                       0.310
# _000350_                 apb_prdata[29]       4.419 _000572_                       0.163
# _000350_                 apb_prdata[29]       4.419 _000558_                       0.100
# _000350_                 apb_prdata[29]       4.419 _000564_                       0.075
# _000350_                 apb_prdata[29]       4.419 _000547_                       0.026
# _000351_                 apb_prdata[30]       4.968 eco_net_39                     0.438
# _000351_                 apb_prdata[30]       4.968 eco_net_8                      0.374
# _000351_                 apb_prdata[30]       4.968 eco_net_10                     0.145
# _000351_                 apb_prdata[30]       4.968 eco_net_41                     0.131
# _000351_                 apb_prdata[30]       4.968 _000552_                       0.086
# _000351_                 apb_prdata[30]       4.968 _000543_                       0.021
# _000352_                 apb_prdata[31]       5.660 _000560_                       0.471
# _000352_                 apb_prdata[31]       5.660 _000558_                       0.465
# _000352_                 apb_prdata[31]       5.660 _000569_                       0.126
# _000352_                 apb_prdata[31]       5.660 _000550_                       0.091
# _000352_                 apb_prdata[31]       5.660 _000547_                       0.056
# net17283                 apb_prdata[11]       2.078 _000545_                       0.266
# net17284                 apb_prdata[12]       2.181 _023335_                       0.160
# net17284                 apb_prdata[12]       2.181 _000552_                       0.034
# net17285                 apb_prdata[13]       2.355 eco_net_39                     0.154
# net17285                 apb_prdata[13]       2.355 eco_net_25                     0.071
# net17290                 apb_prdata[18]       2.286 _000544_                       0.068
# net17292                 apb_prdata[1]        1.875 _000553_                       0.147
# net17296                 apb_prdata[23]       3.029 _023335_                       0.842
# net17296                 apb_prdata[23]       3.029 _000546_                       0.112
# net17297                 apb_prdata[24]       3.585 _000565_                       0.111
# net17299                 apb_prdata[26]       2.750 _023335_                       0.269
# net17301                 apb_prdata[28]       2.814 _000543_                       0.299
# net17301                 apb_prdata[28]       2.814 _000557_                       0.116
# net17304                 apb_prdata[30]       2.247 _000553_                       0.168
# net17307                 apb_prdata[4]        3.319 eco_net_5                      0.148
# net17307                 apb_prdata[4]        3.319 _000557_                       0.141
# net17308                 apb_prdata[5]        2.689 _000542_                       0.531
# net17308                 apb_prdata[5]        2.689 _000553_                       0.362
# net17308                 apb_prdata[5]        2.689 eco_net_34                     0.193
# net17308                 apb_prdata[5]        2.689 eco_net_24                     0.028
# net17309                 apb_prdata[6]        3.057 _000544_                       0.686
# net17310                 apb_prdata[7]        4.142 _023335_                       0.064
# net17311                 apb_prdata[8]        2.798 _000567_                       0.430
# net17311                 apb_prdata[8]        2.798 _000565_                       0.056
# net17313                 apb_pready           3.689 _000544_                       0.499
# net17314                 apb_pslverr          3.087 _000544_                       0.174
# ECO wires on the path to apb_prdata\[12\] at 0.04 fF or more, to be rerouted
_000545_
_000557_
_023335_
eco_net_142
eco_net_157
eco_net_171
eco_net_194
