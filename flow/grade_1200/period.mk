# Speed grade at 1.2 GHz: core clock period in ps
GRADE_1200_PERIOD := 833
