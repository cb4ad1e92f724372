.. ============================================================================
.. runs.rst
.. Table of flow runs of mersing_exc
.. ============================================================================

=============
Runs
=============

Every run that decided something is listed below, with the RTL commit, the
stage reached and its figures. Up to r11, slack is read with ideal clocks
and placement parasitics. From r12 on, the slack of a routed run is the
sign-off command's, with extracted parasitics at the slow corner for setup
and over all corners and modes for hold. Overflow is that of global routing
and the DRC count that of the router's checker. Rows at stage grt from r18
on give global-routing parasitics without repair, since repair at global
routing is off. Runs r01 to r11 used the
trial outline of 2,000 by 1,333.36 um, and r12 on the frozen outline of
2,228.30 by 1,485.54 um. Rows are of revision A unless the record names
revision B.

.. table:: Runs

   === ======= ======= ===== =========== ============ =============== ===== ============== ============== ============= ======== === ===================
   Run RTL     EQ_TAPS Stage Logic cells Placed cells Cell area (um2) Util. Setup WNS (ns) Setup TNS (ns) Hold WNS (ns) Overflow DRC Record
   === ======= ======= ===== =========== ============ =============== ===== ============== ============== ============= ======== === ===================
   r01 6dc3482 8       place 63,806      75,686       1,015,237       66.2% −17.61         −22,381                                   first_synthesis.rst
   r02 6dc3482 8       place 63,806      75,753                             −2.59          −1,403         −0.48                      placed_timing.rst
   r03 6dc3482 8       place 63,806      75,712       1,017,055       66.3% −2.17          −1,402         −0.48                      placed_timing.rst
   r04 2c9e8de 8       place 63,622      75,410       1,008,828       66.0% −2.16          −747           −0.47                      placed_timing.rst
   r05 59a893c 4       place 53,236      63,339       844,159         59.6% −2.12          −533           −0.48                      placed_timing.rst
   r06 59a893c 4       place 53,236      65,128       857,905         60.2% −0.28          −5.7           −0.53                      placed_timing.rst
   r07 1941f31 4       place 53,062      59,441       848,767         59.8% +0.005         0              −0.47                      placed_timing.rst
   r08 b4b40ae 4       place 54,543      60,936       861,898         60.3% +0.325         0              −0.475                     README.md (CI run)
   r09 9b23667 4       place 51,516      57,337                               −1.44          −230.4         −0.47                      timing_r09.rst
   r10 1941f31 4       place 53,062      59,364                               −0.72          −28.9          −0.50                      timing_r09.rst
   r11 a2dd018 4       place 52,645      59,315                               +0.13          0              −0.52                      timing_r11.rst
   r12 0c66a75 4       cts   54,543      61,913       868,914         48.7% −0.099         −1.9                                      first_full_pass.rst
   r13 0c66a75 4       GDS   54,543      64,906                             −4.19          −235.9         −0.34         0        0   first_full_pass.rst
   r14 0c66a75 4       GDS   54,543      65,644       965,704         51.7% −0.555         −14.4          +0.030         0        0   first_full_pass.rst
   r16 9239b38 4       grt   54,601      62,947       880,407         49.1% −1.44                         +0.046         stopped      channel_region.rst
   r17 9239b38 4       cts   54,601      62,580       877,576         49.0% −0.290                        +0.049        0 placed     placement_buffers.rst
   r18 35ad4b0 4       grt   54,593                                         −0.640                        +0.050         stopped      synchronous_clear.rst
   r19 35ad4b0 4       GDS   54,593                   990,918         52.5% −1.420         −37.3          −0.039         0        0   middle_passage.rst
   r20 35ad4b0 4       grt   54,593                                         −1.607         −88.1          −0.208         0            middle_passage.rst
   r20 35ad4b0 4       eco   54,593                                         −5.331 (ECO 1) −6,903         −0.213                 0   middle_passage.rst
   r20 35ad4b0 4       eco   54,593                                         −1.037 (ECO 2) −161.2         −0.007                 0   middle_passage.rst
   r21 35ad4b0 4       grt   54,588                   879,511         49.0% −1.79          −128.0                        0            passage_r21.rst
   r21 35ad4b0 4       eco   54,588                                         −7.329 (ECO 1) −11,806        −0.219                 0   passage_r21.rst
   r21 35ad4b0 4       GDS   54,588      68,986       988,717         52.4% −1.178         −94.1          +0.032         0        0   passage_r21.rst
   r22 35ad4b0 4       grt   54,588                                         −1.29          −101.9                        0            release_r22.rst
   r22 35ad4b0 4       eco   54,588                                         −1.109 (ECO 1) −12.8          −0.020                 0   release_r22.rst
   r22 35ad4b0 4       GDS   54,588      68,324       1,006,903       53.0% −0.039         −0.039         +0.047         0        0   release_r22.rst
   r22 35ad4b0 4       GDS   54,588      68,453       1,008,064       58.9% −1.110         −41.9          +0.035         0        0   release_r22.rst (revision B)
   r23 35ad4b0 4       eco   54,588      68,769       1,019,497       53.4% −0.052 (ECO 3) −0.956         +0.033                     eco_r23.rst
   r23 35ad4b0 4       eco   54,588                                         −0.013 (ECO 3) −0.013         +0.039                     eco_r23.rst (revision B)
   r24 35ad4b0 4       GDS   54,588      68,769       1,019,497       53.4% −0.051         −0.096         +0.032        0        0   eco_r24.rst
   r24 35ad4b0 4       GDS   54,588      68,892       1,021,239       59.4% −0.013         −0.013         +0.039        0        0   eco_r24.rst (revision B)
   r25 35ad4b0 4       eco   54,588                                         −0.265 (ECO 1) −0.861         +0.014                     eco_r26.rst
   r26 35ad4b0 4       GDS   54,588      68,740       1,019,647       53.4% −0.046         −0.076         +0.032        0        0   eco_r26.rst
   r26 35ad4b0 4       GDS   54,588      68,923       1,022,242       59.4% +0.049         0              +0.034        0        0   eco_r26.rst (revision B)
   r27 35ad4b0 4       GDS   54,588      68,767       1,019,593       53.4% +0.104         0              +0.025        0        0   eco_r27.rst
   r27 35ad4b0 4       GDS   54,588      68,948       1,022,302       59.4% +0.049         0              +0.035        0        0   eco_r27.rst (revision B)
   r28 35ad4b0 4       GDS   54,588      68,767       1,019,593       53.4% +0.104         0              +0.025        0        0   repeat_r28.rst
   r28 35ad4b0 4       GDS   54,588      68,948       1,022,302       59.4% +0.049         0              +0.035        0        0   repeat_r28.rst (revision B)
   r29 35ad4b0 4       GDS   54,588      68,767       1,019,593       53.4% +0.104         0              +0.025        0        0   release_r29.rst
   r29 35ad4b0 4       GDS   54,588      68,948       1,022,302       59.4% +0.049         0              +0.035        0        0   release_r29.rst (revision B)
   r30 deacdb8 4       GDS   54,654      68,861       1,021,623       53.4% +0.035         0              +0.022        0        0   eco_r30.rst
   r30 deacdb8 4       GDS   54,654      69,046       1,024,421       59.5% +0.048         0              +0.037        0        0   eco_r30.rst (revision B)
   r31 deacdb8 4       GDS   54,654      68,861       1,021,623       53.4% +0.035         0              +0.022        0        0   release_r31.rst
   r31 deacdb8 4       GDS   54,654      69,046       1,024,421       59.5% +0.048         0              +0.037        0        0   release_r31.rst (revision B)
   r32 4838a6c 4       GDS   54,730                                         −0.134         −0.783         +0.019                     eco_r33.rst
   r32 4838a6c 4       GDS   54,730                                         −0.104         −0.680         +0.035                     eco_r33.rst (revision B)
   r33 4838a6c 4       GDS   54,730      68,860       1,021,651       53.4% +0.026         0              +0.019        0        0   eco_r33.rst
   r33 4838a6c 4       GDS   54,730      69,041       1,024,327       59.5% +0.049         0              +0.035        0        0   eco_r33.rst (revision B)
   r34 1901efd 4       GDS                                                  −0.013                        +0.022                     eco_r39.rst
   r35 d3e73d5 4       patch                                                                                                         eco_r39.rst
   r36 09f59f0 4       GDS                                                  −0.281         −4.310         +0.020                     eco_r39.rst
   r37 1960e5b 4       GDS                                                  −0.010         −0.010         +0.022                     eco_r39.rst
   r37 1960e5b 4       GDS                                                  −0.035         −0.035         +0.037                     eco_r39.rst (revision B)
   r38 3041fd4 4       GDS   54,609      68,960       1,023,124       53.5% +0.030         0              +0.022        0        0   eco_r39.rst
   r38 3041fd4 4       GDS                                                  −0.054         −0.061         +0.037                     eco_r39.rst (revision B)
   r39 9068960 4       GDS   54,609      68,960       1,023,124       53.5% +0.003         0              +0.022        0        0   eco_r39.rst
   r39 9068960 4       GDS   54,609      69,140       1,025,755       59.6% −0.031         −0.031         +0.037        0        0   eco_r39.rst (revision B)
   r42 d63fc52 4       GDS   54,798      69,243       1,028,097       53.6% +0.017         0              +0.020        0        0   eco_r42.rst
   r43 d5d6329 4       GDS   54,798      71,642       1,041,173       54.0% −0.186         −0.256         +0.014        0        0   eco_r43.rst
   r43 d5d6329 4       GDS   54,798      71,854       1,044,095       60.2% −0.130         −0.219         −0.044        0        0   eco_r43.rst (revision B)
   r44 0eaa28d 4       eco                                                  −0.193 (ECO)                  +0.051                     eco_r43.rst
   r44 0eaa28d 4       eco                                                  −0.175 (ECO)                  +0.045                     eco_r43.rst (revision B)
   r45 d5d6329 4       GDS   54,798      69,243       1,028,097       53.6% +0.014         0              +0.020        0        0   eco_r43.rst
   r45 d5d6329 4       GDS   54,798                                         +0.005         0              −0.049        0        0   eco_r43.rst (revision B)
   r46 0eaa28d 4       GDS   54,798      69,243       1,028,097       53.6% +0.014         0              +0.020        0        0   eco_r43.rst
   r46 0eaa28d 4       GDS   54,798      69,452       1,031,044       59.7% +0.005         0              +0.003        0        0   eco_r43.rst (revision B)
   r47 d88a52f 4       GDS   54,960      69,307       1,028,979       53.7% +0.028         0              +0.016        0        0   eco_r47.rst
   r47 b3e735b 4       eco                                                  stopped                                                  eco_r47.rst (revision B)
   === ======= ======= ===== =========== ============ =============== ===== ============== ============== ============= ======== === ===================
