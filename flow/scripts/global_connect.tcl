# Supply pins of cells added by port buffering and repair
global_connect
