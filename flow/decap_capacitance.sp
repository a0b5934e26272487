* Small-signal capacitance of the decap cells at 1.2 V, typical corner
.lib cornerMOSlv.lib mos_tt
.include sg13g2_stdcell.spice

X4 supply4 0 sg13g2_decap_4
X8 supply8 0 sg13g2_decap_8
V4 supply4 0 DC 1.2 AC 1
V8 supply8 0 DC 1.2 AC 1

.control
ac lin 1 1e6 1e6
let decap_4 = -imag(i(V4)) / (2 * pi * 1e6)
let decap_8 = -imag(i(V8)) / (2 * pi * 1e6)
print decap_4 decap_8
.endc
.end
