# deliberate test bug: CMD_WRM counts WRM alone, on the patched burst builder
s/^      if (sent_last \&\& (kind_last == MC_WRM || kind_last == MC_RMW))$/      if (sent_last \&\& kind_last == MC_WRM)/
