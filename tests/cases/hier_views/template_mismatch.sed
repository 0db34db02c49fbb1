# a constraint table's second variable changes in one mode's view only
# expect has mismatched templates
# expect pin dsp_strobe
/lu_table_template(template_134)/,/}/s/variable_2 : constrained_pin_transition/variable_2 : total_output_net_capacitance/
