This part is written by ``checks/offset_table.py`` through ``make doc-offsets`` from the routed
and extracted layout of run route-04, commit 0f51649.

Offsets are measured from the mean arrival of the core_clk sinks without an offset (259.8 ps at SS, 156.5 ps at FF).
Every offset must lie within 100 ps of that mean at each corner, and within 15 ps of its scheduled value at SS.

No core_clk sink has a scheduled offset.
