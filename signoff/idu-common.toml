# Implementation settings that every revision shares

[[mode]]
name = "func"
sdc = ["constraints/idu_func.sdc"]
vars = { IDU_PERIOD_PS = "$period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/idu_shift.sdc"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after the floorplan and stitched after the first global placement"

# The extension field (operation bits 81:41) carries the L syllable of an L and X
# pair, and pairs go only to I and B ports (interface specification, Ports), so on
# the M and F ports it is 0 in every revision.
[[allow]]
what = "constant_output"
names = [
  "iss_m0_op[41]", "iss_m0_op[42]", "iss_m0_op[43]", "iss_m0_op[44]", "iss_m0_op[45]", "iss_m0_op[46]", "iss_m0_op[47]", "iss_m0_op[48]", "iss_m0_op[49]", "iss_m0_op[50]", "iss_m0_op[51]", "iss_m0_op[52]", "iss_m0_op[53]", "iss_m0_op[54]", "iss_m0_op[55]", "iss_m0_op[56]", "iss_m0_op[57]", "iss_m0_op[58]", "iss_m0_op[59]", "iss_m0_op[60]", "iss_m0_op[61]", "iss_m0_op[62]", "iss_m0_op[63]", "iss_m0_op[64]", "iss_m0_op[65]", "iss_m0_op[66]", "iss_m0_op[67]", "iss_m0_op[68]", "iss_m0_op[69]", "iss_m0_op[70]", "iss_m0_op[71]", "iss_m0_op[72]", "iss_m0_op[73]", "iss_m0_op[74]", "iss_m0_op[75]", "iss_m0_op[76]", "iss_m0_op[77]", "iss_m0_op[78]", "iss_m0_op[79]", "iss_m0_op[80]", "iss_m0_op[81]",
  "iss_m1_op[41]", "iss_m1_op[42]", "iss_m1_op[43]", "iss_m1_op[44]", "iss_m1_op[45]", "iss_m1_op[46]", "iss_m1_op[47]", "iss_m1_op[48]", "iss_m1_op[49]", "iss_m1_op[50]", "iss_m1_op[51]", "iss_m1_op[52]", "iss_m1_op[53]", "iss_m1_op[54]", "iss_m1_op[55]", "iss_m1_op[56]", "iss_m1_op[57]", "iss_m1_op[58]", "iss_m1_op[59]", "iss_m1_op[60]", "iss_m1_op[61]", "iss_m1_op[62]", "iss_m1_op[63]", "iss_m1_op[64]", "iss_m1_op[65]", "iss_m1_op[66]", "iss_m1_op[67]", "iss_m1_op[68]", "iss_m1_op[69]", "iss_m1_op[70]", "iss_m1_op[71]", "iss_m1_op[72]", "iss_m1_op[73]", "iss_m1_op[74]", "iss_m1_op[75]", "iss_m1_op[76]", "iss_m1_op[77]", "iss_m1_op[78]", "iss_m1_op[79]", "iss_m1_op[80]", "iss_m1_op[81]",
  "iss_m2_op[41]", "iss_m2_op[42]", "iss_m2_op[43]", "iss_m2_op[44]", "iss_m2_op[45]", "iss_m2_op[46]", "iss_m2_op[47]", "iss_m2_op[48]", "iss_m2_op[49]", "iss_m2_op[50]", "iss_m2_op[51]", "iss_m2_op[52]", "iss_m2_op[53]", "iss_m2_op[54]", "iss_m2_op[55]", "iss_m2_op[56]", "iss_m2_op[57]", "iss_m2_op[58]", "iss_m2_op[59]", "iss_m2_op[60]", "iss_m2_op[61]", "iss_m2_op[62]", "iss_m2_op[63]", "iss_m2_op[64]", "iss_m2_op[65]", "iss_m2_op[66]", "iss_m2_op[67]", "iss_m2_op[68]", "iss_m2_op[69]", "iss_m2_op[70]", "iss_m2_op[71]", "iss_m2_op[72]", "iss_m2_op[73]", "iss_m2_op[74]", "iss_m2_op[75]", "iss_m2_op[76]", "iss_m2_op[77]", "iss_m2_op[78]", "iss_m2_op[79]", "iss_m2_op[80]", "iss_m2_op[81]",
  "iss_m3_op[41]", "iss_m3_op[42]", "iss_m3_op[43]", "iss_m3_op[44]", "iss_m3_op[45]", "iss_m3_op[46]", "iss_m3_op[47]", "iss_m3_op[48]", "iss_m3_op[49]", "iss_m3_op[50]", "iss_m3_op[51]", "iss_m3_op[52]", "iss_m3_op[53]", "iss_m3_op[54]", "iss_m3_op[55]", "iss_m3_op[56]", "iss_m3_op[57]", "iss_m3_op[58]", "iss_m3_op[59]", "iss_m3_op[60]", "iss_m3_op[61]", "iss_m3_op[62]", "iss_m3_op[63]", "iss_m3_op[64]", "iss_m3_op[65]", "iss_m3_op[66]", "iss_m3_op[67]", "iss_m3_op[68]", "iss_m3_op[69]", "iss_m3_op[70]", "iss_m3_op[71]", "iss_m3_op[72]", "iss_m3_op[73]", "iss_m3_op[74]", "iss_m3_op[75]", "iss_m3_op[76]", "iss_m3_op[77]", "iss_m3_op[78]", "iss_m3_op[79]", "iss_m3_op[80]", "iss_m3_op[81]",
  "iss_f0_op[41]", "iss_f0_op[42]", "iss_f0_op[43]", "iss_f0_op[44]", "iss_f0_op[45]", "iss_f0_op[46]", "iss_f0_op[47]", "iss_f0_op[48]", "iss_f0_op[49]", "iss_f0_op[50]", "iss_f0_op[51]", "iss_f0_op[52]", "iss_f0_op[53]", "iss_f0_op[54]", "iss_f0_op[55]", "iss_f0_op[56]", "iss_f0_op[57]", "iss_f0_op[58]", "iss_f0_op[59]", "iss_f0_op[60]", "iss_f0_op[61]", "iss_f0_op[62]", "iss_f0_op[63]", "iss_f0_op[64]", "iss_f0_op[65]", "iss_f0_op[66]", "iss_f0_op[67]", "iss_f0_op[68]", "iss_f0_op[69]", "iss_f0_op[70]", "iss_f0_op[71]", "iss_f0_op[72]", "iss_f0_op[73]", "iss_f0_op[74]", "iss_f0_op[75]", "iss_f0_op[76]", "iss_f0_op[77]", "iss_f0_op[78]", "iss_f0_op[79]", "iss_f0_op[80]", "iss_f0_op[81]",
  "iss_f1_op[41]", "iss_f1_op[42]", "iss_f1_op[43]", "iss_f1_op[44]", "iss_f1_op[45]", "iss_f1_op[46]", "iss_f1_op[47]", "iss_f1_op[48]", "iss_f1_op[49]", "iss_f1_op[50]", "iss_f1_op[51]", "iss_f1_op[52]", "iss_f1_op[53]", "iss_f1_op[54]", "iss_f1_op[55]", "iss_f1_op[56]", "iss_f1_op[57]", "iss_f1_op[58]", "iss_f1_op[59]", "iss_f1_op[60]", "iss_f1_op[61]", "iss_f1_op[62]", "iss_f1_op[63]", "iss_f1_op[64]", "iss_f1_op[65]", "iss_f1_op[66]", "iss_f1_op[67]", "iss_f1_op[68]", "iss_f1_op[69]", "iss_f1_op[70]", "iss_f1_op[71]", "iss_f1_op[72]", "iss_f1_op[73]", "iss_f1_op[74]", "iss_f1_op[75]", "iss_f1_op[76]", "iss_f1_op[77]", "iss_f1_op[78]", "iss_f1_op[79]", "iss_f1_op[80]", "iss_f1_op[81]",
]
reason = "the extension field of the M and F ports is always 0: L and X pairs issue only on I and B ports"
