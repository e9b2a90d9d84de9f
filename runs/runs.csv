run,commit,stage reached,WNS (ps),TNS (ns),hold (ps),overflow,DRC count,cell area (um2),cells
place-01,uncommitted,detailed placement,-449.1,-884.2,-5.0,0.0987 (global placement),not routed,13913.5,96524
