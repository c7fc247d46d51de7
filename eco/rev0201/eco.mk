# the revision moves between tie cells by wiring alone
ECO_METAL_ONLY := 1
