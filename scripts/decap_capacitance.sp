* Supply capacitance of the decap cells at the typical corner, 1.2 V
.lib cornerMOSlv.lib mos_tt
.include sg13g2_stdcell.spice

Vdd4 vdd4 0 dc 1.2 ac 1
Xdecap4 vdd4 0 sg13g2_decap_4
Vdd8 vdd8 0 dc 1.2 ac 1
Xdecap8 vdd8 0 sg13g2_decap_8

.control
ac lin 1 100meg 100meg
let decap4_fF = -imag(i(vdd4)) / (2 * pi * 100e6) * 1e15
let decap8_fF = -imag(i(vdd8)) / (2 * pi * 100e6) * 1e15
print decap4_fF decap8_fF
.endc
.end
