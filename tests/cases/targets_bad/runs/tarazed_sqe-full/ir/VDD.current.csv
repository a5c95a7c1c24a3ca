Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current
M5,10.0000,46.0000,M5,10.0000,50.0000,1.000000e-03
M5,10.0000,46.0000,M6,10.0000,46.0000,1.010000e-03
M5,10.0000,44.0000,M5,10.0000,46.0000,1.000000e-05
M5,10.0000,44.0000,M6,10.0000,44.0000,1.000000e-05
M5,10.0000,50.0000,M5,10.0000,54.0000,1.000000e-03
M5,10.0000,54.0000,M6,10.0000,54.0000,1.010000e-03
M5,10.0000,54.0000,M5,10.0000,56.0000,1.000000e-05
M5,10.0000,56.0000,M6,10.0000,56.0000,1.000000e-05
M5,5.0000,111.0000,M5,5.0000,115.0000,5.000000e-04
M5,5.0000,111.0000,M6,5.0000,111.0000,5.050000e-04
M5,5.0000,109.0000,M5,5.0000,111.0000,5.000000e-06
M5,5.0000,109.0000,M6,5.0000,109.0000,5.000000e-06
M5,5.0000,115.0000,M5,5.0000,119.0000,5.000000e-04
M5,5.0000,119.0000,M6,5.0000,119.0000,5.050000e-04
M5,5.0000,119.0000,M5,5.0000,121.0000,5.000000e-06
M5,5.0000,121.0000,M6,5.0000,121.0000,5.000000e-06
M5,35.0000,111.0000,M5,35.0000,115.0000,5.000000e-04
M5,35.0000,111.0000,M6,35.0000,111.0000,5.050000e-04
M5,35.0000,109.0000,M5,35.0000,111.0000,5.000000e-06
M5,35.0000,109.0000,M6,35.0000,109.0000,5.000000e-06
M5,35.0000,115.0000,M5,35.0000,119.0000,5.000000e-04
M5,35.0000,119.0000,M6,35.0000,119.0000,5.050000e-04
M5,35.0000,119.0000,M5,35.0000,121.0000,5.000000e-06
M5,35.0000,121.0000,M6,35.0000,121.0000,5.000000e-06
M5,65.0000,111.0000,M5,65.0000,115.0000,5.000000e-04
M5,65.0000,111.0000,M6,65.0000,111.0000,5.050000e-04
M5,65.0000,109.0000,M5,65.0000,111.0000,5.000000e-06
M5,65.0000,109.0000,M6,65.0000,109.0000,5.000000e-06
M5,65.0000,115.0000,M5,65.0000,119.0000,5.000000e-04
M5,65.0000,119.0000,M6,65.0000,119.0000,5.050000e-04
M5,65.0000,119.0000,M5,65.0000,121.0000,5.000000e-06
M5,65.0000,121.0000,M6,65.0000,121.0000,5.000000e-06
M5,95.0000,111.0000,M5,95.0000,115.0000,5.000000e-04
M5,95.0000,111.0000,M6,95.0000,111.0000,5.050000e-04
M5,95.0000,109.0000,M5,95.0000,111.0000,5.000000e-06
M5,95.0000,109.0000,M6,95.0000,109.0000,5.000000e-06
M5,95.0000,115.0000,M5,95.0000,119.0000,5.000000e-04
M5,95.0000,119.0000,M6,95.0000,119.0000,5.050000e-04
M5,95.0000,119.0000,M5,95.0000,121.0000,5.000000e-06
M5,95.0000,121.0000,M6,95.0000,121.0000,5.000000e-06
