# srh_pipe, constraints of the timing views for the top: the flow's, without port drivers

set pipe_views 1
source constraints/srh_pipe_flow.sdc
