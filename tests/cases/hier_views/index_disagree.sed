# the outer point of a constraint index moves in one mode's view only
# expect index values disagree between
# expect pin dsp_strobe
/lu_table_template(template_135)/,/}/s/2\.486752")/2.9")/
