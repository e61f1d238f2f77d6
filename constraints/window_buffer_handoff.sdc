# Window buffer, constraints for the timing views

# Read the functional constraints without the port drivers
set handoff_view 1
source constraints/window_buffer_func.sdc
