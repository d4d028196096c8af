# The output select gate without its reset term: reset no longer loads the select
s/\.enable      (rst | busy | (|select)),/.enable      (busy | (|select)),/
