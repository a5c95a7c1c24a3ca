Instance,Terminal,Layer,X location,Y location,Voltage
u_tsense,VSS,M5,1.0,1.0,0.020000
