# One-lag rule of release 1.5 as spare gates on release 1.4's final netlist
# Each line: NAME KIND OUTPUT PIN=NET ... Nets starting with "n:" are new.
# Others are release 1.4 nets that the revision joins; the tap lines name
# each one's driver, which the plan checks against the layout.

# Taps: the band-selected lag compare of est_confirm, the band's tracking
# flag, the guard setting and the result's valid term
tap _012941_ _052010_ sg13g2_and2_1
tap _012949_ _052018_ sg13g2_and2_1
tap _012955_ _052024_ sg13g2_and2_1
tap _012961_ _052030_ sg13g2_nand2_1
tap _012963_ _052032_ sg13g2_nand2_1
tap _012957_ _052026_ sg13g2_a22oi_1
tap _012977_ _052046_ sg13g2_a22oi_1
tap _012975_ _052044_ sg13g2_and2_1
tap _012980_ _052049_ sg13g2_a22oi_1
tap _012981_ _052050_ sg13g2_a22oi_1
tap _012942_ _052011_ sg13g2_xor2_1
tap _012950_ _052019_ sg13g2_xnor2_1
tap _012956_ _052025_ sg13g2_xnor2_1
tap _012965_ _052034_ sg13g2_xnor2_1
tap _012959_ _052028_ sg13g2_xnor2_1
tap _012979_ _052048_ sg13g2_xnor2_1
tap _012976_ _052045_ sg13g2_xnor2_1
tap _012982_ _052051_ sg13g2_xnor2_1
tap _028244_ _067307_ sg13g2_or2_1
tap u_correlator.guard_held[0] u_correlator.guard_held[0]$_DFFE_PP_ sg13g2_sdfrbp_1
tap u_correlator.guard_held[1] u_correlator.guard_held[1]$_DFFE_PP_ sg13g2_sdfrbp_1
tap u_correlator.guard_held[2] u_correlator.guard_held[2]$_DFFE_PP_ sg13g2_sdfrbp_1
tap _038377_ _077438_ sg13g2_nor4_1

# Lag bit 7: the peak above (p), below (m) or equal (e)
gate p7 nor2 n:p7 A=_012982_ B=_012980_
gate m7 nor2 n:m7 A=_012982_ B=_012981_

# Lag bit 6, true in, inverted out
gate ne6 inv1 n:ne6 A=_012976_
gate tp6 mux2 n:tp6 S=_012975_ A0=_012982_ A1=n:p7
gate tm6 mux2 n:tm6 S=_012975_ A0=n:m7 A1=_012982_
gate np6 nand2 n:np6 A=n:ne6 B=n:tp6
gate nm6 nand2 n:nm6 A=n:ne6 B=n:tm6
gate nq6 nand2 n:nq6 A=_012982_ B=_012976_

# Lag bit 5, inverted in, true out
gate ne5 inv1 n:ne5 A=_012979_
gate tp5 mux2 n:tp5 S=_012977_ A0=n:nq6 A1=n:np6
gate tm5 mux2 n:tm5 S=_012977_ A0=n:nm6 A1=n:nq6
gate p5 nor2 n:p5 A=_012979_ B=n:tp5
gate m5 nor2 n:m5 A=_012979_ B=n:tm5
gate q5 nor2 n:q5 A=n:nq6 B=n:ne5

# Lag bit 4, true in, inverted out
gate ne4 inv1 n:ne4 A=_012959_
gate tp4 mux2 n:tp4 S=_012957_ A0=n:q5 A1=n:p5
gate tm4 mux2 n:tm4 S=_012957_ A0=n:m5 A1=n:q5
gate np4 nand2 n:np4 A=n:ne4 B=n:tp4
gate nm4 nand2 n:nm4 A=n:ne4 B=n:tm4
gate nq4 nand2 n:nq4 A=n:q5 B=_012959_

# Lag bit 3, inverted in, true out; its select is the true peak bit
gate x3 nand2 n:x3 A=_012961_ B=_012963_
gate ne3 inv1 n:ne3 A=_012965_
gate tp3 mux2 n:tp3 S=n:x3 A0=n:np4 A1=n:nq4
gate tm3 mux2 n:tm3 S=n:x3 A0=n:nq4 A1=n:nm4
gate p3 nor2 n:p3 A=_012965_ B=n:tp3
gate m3 nor2 n:m3 A=_012965_ B=n:tm3
gate q3 nor2 n:q3 A=n:nq4 B=n:ne3

# Lag bit 2, true in, inverted out
gate ne2 inv1 n:ne2 A=_012956_
gate tp2 mux2 n:tp2 S=_012955_ A0=n:q3 A1=n:p3
gate tm2 mux2 n:tm2 S=_012955_ A0=n:m3 A1=n:q3
gate np2 nand2 n:np2 A=n:ne2 B=n:tp2
gate nm2 nand2 n:nm2 A=n:ne2 B=n:tm2
gate nq2 nand2 n:nq2 A=n:q3 B=_012956_

# Lag bit 1, inverted in, true out
gate ne1 inv1 n:ne1 A=_012950_
gate tp1 mux2 n:tp1 S=_012949_ A0=n:nq2 A1=n:np2
gate tm1 mux2 n:tm1 S=_012949_ A0=n:nm2 A1=n:nq2
gate p1 nor2 n:p1 A=_012950_ B=n:tp1
gate m1 nor2 n:m1 A=_012950_ B=n:tm1
gate q1 nor2 n:q1 A=n:nq2 B=n:ne1

# Lag bit 0 and the far flag
gate t0 mux2 n:t0 S=_012941_ A0=n:m1 A1=n:p1
gate far aoi21 n:far A1=_012942_ A2=n:t0 B1=n:q1

# Guarded tracking band, and the valid term without a far peak
gate gl oai21 n:gl A1=u_correlator.guard_held[0] A2=u_correlator.guard_held[1] B1=_028244_
gate gh nand2 n:gh A=u_correlator.guard_held[2] B=_028244_
gate rule nand2 n:rule A=n:gl B=n:gh
gate nv inv1 n:nv A=_038377_
gate valid aoi21 n:valid A1=n:far A2=n:rule B1=n:nv

# The result's valid term moves to the new gate
move _077439_ B1 n:valid

# Revision 0x02: bit 0 low and bit 1 high, each from a shared tie of the new value
tie u_reg_file.g_rev[0].u_rev.g_high.u_tie 0
tie u_reg_file.g_rev[1].u_rev.g_low.u_tie 1
