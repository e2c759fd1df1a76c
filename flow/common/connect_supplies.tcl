# cells added by repair join the grid's nets by the rules stored at the pdn stage
global_connect
