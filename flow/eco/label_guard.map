# Label guard ports and the registers they attach to

# An input reads the register's QN net. An output takes over that net's
# functional loads, while the scan chain stays on the register.

# window distances, four samples of ten bits
in  distance_n[0] u_epe.window_pixel[6]
in  distance_n[1] u_epe.window_pixel[7]
in  distance_n[2] u_epe.window_pixel[8]
in  distance_n[3] u_epe.window_pixel[9]
in  distance_n[4] u_epe.window_pixel[10]
in  distance_n[5] u_epe.window_pixel[11]
in  distance_n[6] u_epe.window_pixel[12]
in  distance_n[7] u_epe.window_pixel[13]
in  distance_n[8] u_epe.window_pixel[14]
in  distance_n[9] u_epe.window_pixel[15]
in  distance_n[10] u_epe.window_pixel[22]
in  distance_n[11] u_epe.window_pixel[23]
in  distance_n[12] u_epe.window_pixel[24]
in  distance_n[13] u_epe.window_pixel[25]
in  distance_n[14] u_epe.window_pixel[26]
in  distance_n[15] u_epe.window_pixel[27]
in  distance_n[16] u_epe.window_pixel[28]
in  distance_n[17] u_epe.window_pixel[29]
in  distance_n[18] u_epe.window_pixel[30]
in  distance_n[19] u_epe.window_pixel[31]
in  distance_n[20] u_epe.window_pixel[38]
in  distance_n[21] u_epe.window_pixel[39]
in  distance_n[22] u_epe.window_pixel[40]
in  distance_n[23] u_epe.window_pixel[41]
in  distance_n[24] u_epe.window_pixel[42]
in  distance_n[25] u_epe.window_pixel[43]
in  distance_n[26] u_epe.window_pixel[44]
in  distance_n[27] u_epe.window_pixel[45]
in  distance_n[28] u_epe.window_pixel[46]
in  distance_n[29] u_epe.window_pixel[47]
in  distance_n[30] u_epe.window_pixel[54]
in  distance_n[31] u_epe.window_pixel[55]
in  distance_n[32] u_epe.window_pixel[56]
in  distance_n[33] u_epe.window_pixel[57]
in  distance_n[34] u_epe.window_pixel[58]
in  distance_n[35] u_epe.window_pixel[59]
in  distance_n[36] u_epe.window_pixel[60]
in  distance_n[37] u_epe.window_pixel[61]
in  distance_n[38] u_epe.window_pixel[62]
in  distance_n[39] u_epe.window_pixel[63]

# window labels, four samples of six bits
in  label_n[0] u_epe.window_pixel[0]
in  label_n[1] u_epe.window_pixel[1]
in  label_n[2] u_epe.window_pixel[2]
in  label_n[3] u_epe.window_pixel[3]
in  label_n[4] u_epe.window_pixel[4]
in  label_n[5] u_epe.window_pixel[5]
in  label_n[6] u_epe.window_pixel[16]
in  label_n[7] u_epe.window_pixel[17]
in  label_n[8] u_epe.window_pixel[18]
in  label_n[9] u_epe.window_pixel[19]
in  label_n[10] u_epe.window_pixel[20]
in  label_n[11] u_epe.window_pixel[21]
in  label_n[12] u_epe.window_pixel[32]
in  label_n[13] u_epe.window_pixel[33]
in  label_n[14] u_epe.window_pixel[34]
in  label_n[15] u_epe.window_pixel[35]
in  label_n[16] u_epe.window_pixel[36]
in  label_n[17] u_epe.window_pixel[37]
in  label_n[18] u_epe.window_pixel[48]
in  label_n[19] u_epe.window_pixel[49]
in  label_n[20] u_epe.window_pixel[50]
in  label_n[21] u_epe.window_pixel[51]
in  label_n[22] u_epe.window_pixel[52]
in  label_n[23] u_epe.window_pixel[53]

# nearest sample and the tile's guard setting
in  nearest_n[0] u_epe.window_nearest[0]
in  nearest_n[1] u_epe.window_nearest[1]
in  guard_n u_status.tile_guard

# guarded distances to the interpolator
out guarded_n[0] u_epe.window_pixel[6]
out guarded_n[1] u_epe.window_pixel[7]
out guarded_n[2] u_epe.window_pixel[8]
out guarded_n[3] u_epe.window_pixel[9]
out guarded_n[4] u_epe.window_pixel[10]
out guarded_n[5] u_epe.window_pixel[11]
out guarded_n[6] u_epe.window_pixel[12]
out guarded_n[7] u_epe.window_pixel[13]
out guarded_n[8] u_epe.window_pixel[14]
out guarded_n[9] u_epe.window_pixel[15]
out guarded_n[10] u_epe.window_pixel[22]
out guarded_n[11] u_epe.window_pixel[23]
out guarded_n[12] u_epe.window_pixel[24]
out guarded_n[13] u_epe.window_pixel[25]
out guarded_n[14] u_epe.window_pixel[26]
out guarded_n[15] u_epe.window_pixel[27]
out guarded_n[16] u_epe.window_pixel[28]
out guarded_n[17] u_epe.window_pixel[29]
out guarded_n[18] u_epe.window_pixel[30]
out guarded_n[19] u_epe.window_pixel[31]
out guarded_n[20] u_epe.window_pixel[38]
out guarded_n[21] u_epe.window_pixel[39]
out guarded_n[22] u_epe.window_pixel[40]
out guarded_n[23] u_epe.window_pixel[41]
out guarded_n[24] u_epe.window_pixel[42]
out guarded_n[25] u_epe.window_pixel[43]
out guarded_n[26] u_epe.window_pixel[44]
out guarded_n[27] u_epe.window_pixel[45]
out guarded_n[28] u_epe.window_pixel[46]
out guarded_n[29] u_epe.window_pixel[47]
out guarded_n[30] u_epe.window_pixel[54]
out guarded_n[31] u_epe.window_pixel[55]
out guarded_n[32] u_epe.window_pixel[56]
out guarded_n[33] u_epe.window_pixel[57]
out guarded_n[34] u_epe.window_pixel[58]
out guarded_n[35] u_epe.window_pixel[59]
out guarded_n[36] u_epe.window_pixel[60]
out guarded_n[37] u_epe.window_pixel[61]
out guarded_n[38] u_epe.window_pixel[62]
out guarded_n[39] u_epe.window_pixel[63]
