# the outer point of a constraint index moves in one mode's view only
# expect index values disagree between
# expect pin dsp_strobe
/lu_table_template(template_134)/,/}/s/2\.497761")/2.9")/
