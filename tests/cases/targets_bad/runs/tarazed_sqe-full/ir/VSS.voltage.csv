Instance,Terminal,Layer,X location,Y location,Voltage
u_copy,VSS,M1,20.0000,50.0000,0.025933
u_slice0,VSS,M1,10.0000,115.0000,0.020317
u_slice1,VSS,M1,40.0000,115.0000,0.014717
u_slice2,VSS,M1,70.0000,115.0000,0.014717
u_slice3,VSS,M1,100.0000,115.0000,0.014717
u_tsense,VSS,M1,60.0,10.0,0.003500
_1_,VSS,M1,60.0,10.0,0.004900
