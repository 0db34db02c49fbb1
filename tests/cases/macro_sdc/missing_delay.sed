# dsp_valid keeps its hold budget and loses the setup one
# expect lines of the constraints as read differ
# expect endpoint dsp_valid is not constrained for setup
/^set_output_delay .* -max .*\[get_ports {dsp_valid}\]$/d
