s/^        if (access_start) begin$/        if (!access_start) begin/
