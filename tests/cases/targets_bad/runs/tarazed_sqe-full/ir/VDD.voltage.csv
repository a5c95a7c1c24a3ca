Instance,Terminal,Layer,X location,Y location,Voltage
u_copy,VDD,M1,10.0000,50.0000,0.667067
u_slice0,VDD,M1,5.0000,115.0000,0.685283
u_slice1,VDD,M1,35.0000,115.0000,0.685283
u_slice2,VDD,M1,65.0000,115.0000,0.683883
u_slice3,VDD,M1,95.0000,115.0000,0.683883
u_tsense,VDD,M1,60.0,10.0,0.691600
_1_,VDD,M1,60.0,10.0,0.684600
