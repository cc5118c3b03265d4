# bsc_chain timing views: the flow's constraints without the pin drivers
set timing_view 1
source constraints/bsc_chain.sdc
