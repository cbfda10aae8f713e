# the layout tool's repair buffers nets into and over the partitions against crosstalk, which no
# limit of the project or of sign-off asks for, and at the top's global route these cures took
# thousands of buffers; they are turned off, and the setting is kept in the database
set_signoff_parts -noise_cures 0
