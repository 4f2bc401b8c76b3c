Clock tree levels, estimate against extraction
==============================================

The estimate is read from ``estimate.txt`` (clock tree levels of 4_cts.odb, corner slow, constraints func.sdc, placement estimate with setRC.tcl; slew at the loads and late rising arrival with the constraints' derates, ns; wire of the estimate, um) and the extraction from ``extracted.txt`` (clock tree levels of manakin_sqm.odb, corner slow, constraints func.sdc, extraction slow_1p08V_125C.spef; slew at the loads and late rising arrival with the constraints' derates, ns; wire routed, um).
Slews and arrivals are in ns and wire lengths in um. Each difference is the estimate less the extraction, in percent of the extraction. A slew or arrival that differs by more than 15% is named under Over. Wire lengths are shown and not judged.

Each level of clk is compared below.

.. table:: Levels of clk

   =====  ====  ============  =====  ======  =============  =====  ======  ===============  =====  ======  ================  =====  ======  ========  =======  ======  ====
   Level  Nets  Slew max est  ext    diff %  Slew mean est  ext    diff %  Arrival max est  ext    diff %  Arrival mean est  ext    diff %  Wire est  ext      diff %  Over
   =====  ====  ============  =====  ======  =============  =====  ======  ===============  =====  ======  ================  =====  ======  ========  =======  ======  ====
   0      1     0.027         0.027  -0.7    0.027          0.027  -0.7    0.117            0.117  +0.1    0.117             0.117  +0.1    9.3       7.6      +22.4
   1      1     0.080         0.077  +4.3    0.080          0.077  +4.3    0.305            0.301  +1.3    0.305             0.301  +1.3    42.6      44.3     -3.8
   2      1     0.049         0.044  +11.2   0.049          0.044  +11.2   0.543            0.533  +2.0    0.543             0.533  +2.0    22.8      22.6     +0.9
   3      1     0.092         0.092  -0.3    0.092          0.092  -0.3    1.177            1.163  +1.1    1.177             1.163  +1.1    10.6      9.7      +9.3
   4      1     0.033         0.032  +1.2    0.033          0.032  +1.2    1.315            1.302  +1.0    1.315             1.302  +1.0    21.7      20.4     +6.4
   5      1     0.056         0.059  -4.1    0.056          0.059  -4.1    1.446            1.434  +0.8    1.446             1.434  +0.8    270.5     269.4    +0.4
   6      1     0.098         0.105  -7.0    0.092          0.101  -8.5    1.624            1.613  +0.6    1.616             1.609  +0.4    775.9     801.9    -3.2
   7      5     0.079         0.087  -9.6    0.066          0.069  -3.9    1.807            1.802  +0.3    1.787             1.786  +0.0    2237.3    2307.0   -3.0
   8      20    0.106         0.114  -6.6    0.057          0.059  -3.7    1.994            2.007  -0.7    1.941             1.943  -0.1    4993.5    5144.6   -2.9
   9      83    0.137         0.139  -1.8    0.096          0.096  -0.4    2.170            2.179  -0.4    2.123             2.127  -0.2    4027.0    4017.1   +0.2
   10     88    0.163         0.159  +2.2    0.095          0.099  -4.2    2.387            2.397  -0.4    2.320             2.327  -0.3    47215.4   48225.4  -2.1
   11     546   0.128         0.119  +7.1    0.074          0.069  +7.1    2.554            2.573  -0.7    2.505             2.510  -0.2    87118.6   90858.0  -4.1
   12     20    0.098         0.086  +13.4   0.070          0.064  +9.5    2.596            2.614  -0.7    2.539             2.542  -0.1    1988.0    2081.5   -4.5
   =====  ====  ============  =====  ======  =============  =====  ======  ===============  =====  ======  ================  =====  ======  ========  =======  ======  ====

Each level of clk_div2 is compared below.

.. table:: Levels of clk_div2

   =====  ====  ============  =====  ======  =============  =====  ======  ===============  =====  ======  ================  =====  ======  ========  =======  ======  ===================
   Level  Nets  Slew max est  ext    diff %  Slew mean est  ext    diff %  Arrival max est  ext    diff %  Arrival mean est  ext    diff %  Wire est  ext      diff %  Over
   =====  ====  ============  =====  ======  =============  =====  ======  ===============  =====  ======  ================  =====  ======  ========  =======  ======  ===================
   0      1     0.058         0.058  -0.2    0.058          0.058  -0.2    0.844            0.840  +0.5    0.844             0.840  +0.5    5.7       4.7      +21.3
   1      1     0.052         0.055  -4.4    0.052          0.055  -4.4    0.973            0.971  +0.2    0.973             0.971  +0.2    22.2      25.7     -13.6
   2      1     0.052         0.062  -15.5   0.052          0.062  -15.5   1.112            1.119  -0.7    1.112             1.119  -0.7    350.8     349.5    +0.4    slew_max, slew_mean
   3      1     0.123         0.131  -6.2    0.123          0.131  -6.2    1.337            1.356  -1.4    1.337             1.356  -1.4    475.4     478.5    -0.6
   4      1     0.142         0.124  +14.6   0.140          0.123  +13.7   1.590            1.595  -0.3    1.587             1.593  -0.4    809.5     810.1    -0.1
   5      3     0.053         0.055  -2.4    0.047          0.047  -0.8    1.763            1.768  -0.3    1.760             1.761  -0.1    368.6     377.4    -2.3
   6      4     0.083         0.103  -19.1   0.071          0.076  -6.6    1.928            1.947  -1.0    1.909             1.912  -0.2    1993.8    2088.9   -4.6    slew_max
   7      5     0.073         0.072  +1.2    0.060          0.060  +0.0    2.067            2.097  -1.4    2.062             2.062  +0.0    1773.9    1813.0   -2.2
   8      10    0.099         0.104  -5.5    0.073          0.076  -4.8    2.236            2.271  -1.5    2.218             2.222  -0.2    5295.3    5426.8   -2.4
   9      43    0.102         0.087  +16.6   0.072          0.073  -1.9    2.398            2.439  -1.7    2.380             2.386  -0.2    8642.6    8874.9   -2.6    slew_max
   10     198   0.088         0.074  +18.2   0.045          0.043  +3.9    2.534            2.577  -1.6    2.519             2.525  -0.2    14437.9   15007.4  -3.8    slew_max
   =====  ====  ============  =====  ======  =============  =====  ======  ===============  =====  ======  ================  =====  ======  ========  =======  ======  ===================

Each level of clk_div4 is compared below.

.. table:: Levels of clk_div4

   =====  ====  ============  =====  ======  =============  =====  ======  ===============  =====  ======  ================  =====  ======  ========  =======  ======  ========
   Level  Nets  Slew max est  ext    diff %  Slew mean est  ext    diff %  Arrival max est  ext    diff %  Arrival mean est  ext    diff %  Wire est  ext      diff %  Over
   =====  ====  ============  =====  ======  =============  =====  ======  ===============  =====  ======  ================  =====  ======  ========  =======  ======  ========
   0      1     0.057         0.059  -2.1    0.057          0.059  -2.1    0.842            0.844  -0.3    0.842             0.844  -0.3    5.1       6.0      -15.0
   1      1     0.046         0.046  +0.0    0.046          0.046  +0.0    0.964            0.968  -0.3    0.964             0.968  -0.3    6.7       6.9      -2.9
   2      1     0.042         0.043  -3.5    0.042          0.043  -3.5    1.087            1.093  -0.5    1.087             1.093  -0.5    101.8     101.3    +0.5
   3      1     0.044         0.045  -2.2    0.044          0.045  -2.2    1.213            1.219  -0.5    1.213             1.219  -0.5    258.5     262.5    -1.5
   4      1     0.083         0.084  -1.2    0.083          0.084  -1.2    1.296            1.302  -0.4    1.296             1.302  -0.4    448.6     448.7    -0.0
   5      1     0.084         0.089  -5.8    0.084          0.089  -5.8    1.396            1.404  -0.6    1.396             1.404  -0.6    498.4     503.3    -1.0
   6      1     0.080         0.096  -16.3   0.079          0.090  -12.8   1.575            1.593  -1.2    1.574             1.589  -1.0    840.6     783.2    +7.3    slew_max
   7      2     0.129         0.131  -1.6    0.086          0.090  -3.8    1.810            1.838  -1.5    1.761             1.783  -1.2    532.8     552.5    -3.6
   8      3     0.080         0.087  -7.7    0.071          0.077  -7.3    2.004            2.038  -1.7    1.924             1.950  -1.3    2248.8    2126.2   +5.8
   9      8     0.088         0.088  -0.2    0.067          0.068  -2.3    2.094            2.131  -1.8    2.069             2.099  -1.5    1790.4    1813.7   -1.3
   10     14    0.077         0.081  -4.3    0.057          0.060  -4.8    2.269            2.307  -1.6    2.219             2.254  -1.6    3162.8    3272.1   -3.3
   11     51    0.092         0.094  -1.5    0.067          0.069  -2.5    2.431            2.474  -1.7    2.394             2.434  -1.7    7593.5    7910.9   -4.0
   12     245   0.065         0.062  +4.0    0.052          0.050  +4.4    2.511            2.548  -1.5    2.492             2.531  -1.6    17185.5   17956.2  -4.3
   =====  ====  ============  =====  ======  =============  =====  ======  ===============  =====  ======  ================  =====  ======  ========  =======  ======  ========

Each level of aclk is compared below.

.. table:: Levels of aclk

   =====  ====  ============  =====  ======  =============  =====  ======  ===============  =====  ======  ================  =====  ======  ========  ======  ======  ====
   Level  Nets  Slew max est  ext    diff %  Slew mean est  ext    diff %  Arrival max est  ext    diff %  Arrival mean est  ext    diff %  Wire est  ext     diff %  Over
   =====  ====  ============  =====  ======  =============  =====  ======  ===============  =====  ======  ================  =====  ======  ========  ======  ======  ====
   0      1     0.027         0.027  +1.1    0.027          0.027  +1.1    0.118            0.117  +0.9    0.118             0.117  +0.9    13.1      11.6    +12.9
   1      1     0.056         0.055  +0.7    0.056          0.055  +0.7    0.273            0.271  +0.7    0.273             0.271  +0.7    5.2       4.2     +23.8
   2      1     0.034         0.036  -6.6    0.034          0.036  -6.6    0.479            0.479  -0.0    0.479             0.479  -0.0    7.3       9.3     -21.5
   3      1     0.059         0.058  +1.7    0.059          0.058  +1.7    1.065            1.066  -0.0    1.065             1.066  -0.0    12.2      11.8    +3.4
   4      1     0.096         0.097  -0.5    0.096          0.097  -0.5    1.708            1.708  -0.0    1.708             1.708  -0.0    15.3      14.4    +6.3
   5      1     0.046         0.046  +0.2    0.046          0.046  +0.2    1.865            1.865  -0.0    1.865             1.865  -0.0    220.8     221.1   -0.1
   6      1     0.060         0.062  -2.3    0.060          0.062  -2.3    2.007            2.008  -0.0    2.007             2.008  -0.0    303.6     304.7   -0.4
   7      1     0.120         0.132  -8.6    0.100          0.113  -11.2   2.207            2.211  -0.2    2.184             2.192  -0.4    1052.8    1099.9  -4.3
   8      5     0.065         0.067  -3.0    0.056          0.057  -1.1    2.359            2.365  -0.2    2.343             2.358  -0.7    927.1     946.7   -2.1
   9      23    0.059         0.054  +9.1    0.048          0.046  +4.6    2.485            2.501  -0.6    2.475             2.490  -0.6    1956.7    2054.0  -4.7
   =====  ====  ============  =====  ======  =============  =====  ======  ===============  =====  ======  ================  =====  ======  ========  ======  ======  ====
