# Speed grade at 1.2 GHz: clock tree and repair settings
