# Speed grade at 1.2 GHz: routing settings
