# Put the supply pins of cells added by placement and repair on their nets
global_connect
