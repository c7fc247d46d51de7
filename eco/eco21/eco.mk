# STATUS[2] and the revision are wired from spare cells and revision ties alone
ECO_METAL_ONLY := 1
