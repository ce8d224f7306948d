# Speed grade at 1.2 GHz: placement settings
